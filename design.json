{
  "top": "golmud_cfo",
  "files": [
    "rtl/cfo_autocorr.sv",
    "rtl/cfo_autocorr_detect.sv",
    "rtl/cfo_autocorr_product.sv",
    "rtl/cfo_autocorr_run.sv",
    "rtl/cfo_autocorr_window.sv",
    "rtl/cfo_buffer.sv",
    "rtl/cfo_clock_gate.sv",
    "rtl/cfo_clock_mux.sv",
    "rtl/cfo_clocks.sv",
    "rtl/cfo_derotator.sv",
    "rtl/cfo_derotator_lane.sv",
    "rtl/cfo_derotator_loader.sv",
    "rtl/cfo_derotator_nco.sv",
    "rtl/cfo_estimator.sv",
    "rtl/cfo_estimator_cordic.sv",
    "rtl/cfo_estimator_fifo.sv",
    "rtl/cfo_estimator_fold.sv",
    "rtl/cfo_estimator_norm.sv",
    "rtl/cfo_estimator_pairing.sv",
    "rtl/cfo_estimator_report_queue.sv",
    "rtl/cfo_estimator_rotation.sv",
    "rtl/cfo_estimator_rotations.sv",
    "rtl/cfo_gearbox.sv",
    "rtl/cfo_input.sv",
    "rtl/cfo_reset_sync.sv",
    "rtl/cfo_resets.sv",
    "rtl/cfo_ring.sv",
    "rtl/cfo_ring_dsp.sv",
    "rtl/cfo_ring_h.sv",
    "rtl/cfo_ring_node.sv",
    "rtl/cfo_ring_target.sv",
    "rtl/cfo_search.sv",
    "rtl/cfo_sram_256x32.sv",
    "rtl/cfo_sram_256x64.sv",
    "rtl/cfo_sync.sv",
    "rtl/cfo_xcorr.sv",
    "rtl/cfo_xcorr_align.sv",
    "rtl/cfo_xcorr_decision.sv",
    "rtl/cfo_xcorr_fine.sv",
    "rtl/cfo_xcorr_hypothesis.sv",
    "rtl/golmud_cfo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.677966,
      "target_ns": 0.677966
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_h_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "golmud_cfo_tb",
    "files": [
      "tb/cfo_tb_ring_checker.sv",
      "tb/cfo_tb_fec_checker.sv",
      "tb/cfo_tb_mac_checker.sv",
      "tb/golmud_cfo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_dsp",
      "+test=reset_h",
      "+test=reset_q",
      "+test=reset_ring",
      "+test=all_resets",
      "+test=pairing",
      "+test=largest_delay",
      "+test=cordic_meet",
      "+test=pilot_rewrite",
      "+test=polarization",
      "+test=valid_gaps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/golmud_cfo_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/golmud_cfo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
