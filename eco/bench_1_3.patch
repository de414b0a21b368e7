--- a/tb/cfo_tb_pulse_tests.svh
+++ b/tb/cfo_tb_pulse_tests.svh
@@ -0,0 +1,176 @@
+  // SHORT CLK_DSP RESETS AT WORD HAND-OVERS
+
+  // Rounds start on a 64-symbol grid of the frame, so that each meets the clk_h phase the same way.
+  function automatic int grid_start(int lead);
+    int origin;
+
+    origin = 8 * (strobe_edge + 1);
+    return origin + 64 * ((8 * (cycle + lead) - origin) / 64 + 1);
+  endfunction
+
+  function automatic int plateau_end(int index);
+    int threshold;
+
+    threshold = (shadow_dsp_config[6:4] == 0) ? 1 : shadow_dsp_config[6:4];
+    return bursts[index].predicted_sw + 16 - 2 * threshold;
+  endfunction
+
+  // Beat of the burst's last pilot symbol on the read side.
+  function automatic int last_pilot_read(int index);
+    return ((pilot_start(index) + pilots_of(bursts[index].np_code) - 1) >>> 3) + (shadow_delay_symbols() >>> 3);
+  endfunction
+
+  // rst_dsp_n is low at clk_dsp edges first_edge to first_edge + width - 1.
+  task automatic dsp_pulse(int first_edge, int width);
+    check("pulse_plan", cycle < first_edge - 1, $sformatf("reset pulse due at cycle %0d, now %0d", first_edge, cycle));
+    wait_until_cycle(first_edge - 1);
+    rst_dsp_n = 1'b0;
+    fec_waive_until = first_edge + 400;
+    wait_cycles(width);
+    rst_dsp_n = 1'b1;
+    reset_shadow_dsp();
+    delay_epoch++;
+  endtask
+
+  // A burst that the pulse catches in flight, so its payload must not leave.
+  function automatic int add_lost_burst(int onu, real freq_mhz, int status_mask, int lead);
+    int index;
+
+    stream_next = grid_start(lead);
+    index = add_burst(0, onu, 0, 2, freq_mhz, 0, 48);
+    bursts[index].payload_required = 1'b0;
+    bursts[index].payload_allowed = 1'b0;
+    bursts[index].cut_allowed = 1'b1;
+    bursts[index].residual_check = 1'b0;
+    descs[bursts[index].desc].status_mask = status_mask;
+    return index;
+  endfunction
+
+  // Pulse places in clk_dsp cycles, on both clk_h phases and at widths of one and two cycles.
+  // +pulse_offset and +pulse_width replace every list by one round, to move a case off its place.
+  int coarse_pulse_offset [$] = '{24, 25, 23, 24};
+  int coarse_pulse_width [$] = '{1, 1, 2, 2};
+  int window_pulse_offset [$] = '{12, 13, 11, 12};
+  int window_pulse_width [$] = '{1, 1, 2, 2};
+  int fine_pulse_offset [$] = '{22, 23, 21, 22};
+  int fine_pulse_width [$] = '{1, 1, 2, 2};
+
+  initial begin
+    int offset;
+    int width;
+
+    if ($value$plusargs("pulse_offset=%d", offset)) begin
+      if (!$value$plusargs("pulse_width=%d", width)) begin
+        width = 1;
+      end
+      coarse_pulse_offset = '{offset};
+      coarse_pulse_width = '{width};
+      window_pulse_offset = '{offset};
+      window_pulse_width = '{width};
+      fine_pulse_offset = '{offset};
+      fine_pulse_width = '{width};
+    end
+  end
+
+  // COARSE WORD AT THE RESET
+
+  // The pulse comes about when A's coarse word leaves the CORDIC. A must be aborted without a
+  // payload. B's descriptor is queued before the reset, and B must complete on its own word.
+  task automatic coarse_word_round(int offset, int width, int round);
+    int first;
+    int second;
+    int pulse;
+
+    stream_next = grid_start(20);
+    first = new_burst(0, pick_onu(round), 0, 7, pick_frequency(600 + round, 250.0), 0);
+    bursts[first].pre_len = minimum_preamble(lag_code_now) + 6;
+    bursts[first].cut_allowed = 1'b1;
+    stream_next = segment_end(first) + 1;
+    plan_burst(first);
+    void'(add_descriptor(first, 4, 100));
+    descs[bursts[first].desc].status_mask = ST_ABORT;
+    second = add_burst_at(bursts[first].a0 + 700, pick_onu(round + 1), 0, 2, pick_frequency(620 + round, 250.0), 0, 48);
+
+    pulse = (plateau_end(first) >>> 3) + offset;
+    dsp_pulse(pulse, width);
+    check("pulse_plan", descs[bursts[second].desc].accept_edge >= 0 && descs[bursts[second].desc].accept_edge < pulse,
+          $sformatf("B's descriptor was not taken before the reset at cycle %0d", pulse));
+    wait_report(bursts[second].desc);
+    drain(0);
+    check("coarse_word_pulse", descs[bursts[first].desc].report[9:8] == 2'd3 &&
+                               descs[bursts[second].desc].report[9:8] == 2'd0 && bursts[second].ended,
+          $sformatf("pulse of %0d cycles %0d beats after A's plateau end: A reported %s, B %s with %0d of %0d words",
+                    width, offset, hex64(descs[bursts[first].desc].report), hex64(descs[bursts[second].desc].report),
+                    bursts[second].words, bursts[second].length));
+  endtask
+
+  task automatic coarse_word_pulse();
+    watchdog_cycles = cycle + 10000;
+    drain(40);
+    foreach (coarse_pulse_offset[r]) begin
+      coarse_word_round(coarse_pulse_offset[r], coarse_pulse_width[r], r);
+    end
+  endtask
+
+  // LAST CORRELATION WINDOW AT THE RESET
+
+  // The last correlation window of the chosen hypothesis comes 12 cycles after the read side's
+  // beat of the last pilot symbol, and the fine vector up to 5 cycles later. A pulse in between
+  // cuts the vector, and the burst must be aborted.
+  task automatic last_window_pulse();
+    int lost [$];
+
+    watchdog_cycles = cycle + 10000;
+    drain(40);
+    foreach (window_pulse_offset[r]) begin
+      lost.push_back(add_lost_burst(pick_onu(r), pick_frequency(640 + r, 250.0), ST_ABORT, 20));
+      dsp_pulse(last_pilot_read(lost[r]) + window_pulse_offset[r], window_pulse_width[r]);
+    end
+    drain(0);
+    foreach (lost[r]) begin
+      check("last_window_pulse", descs[bursts[lost[r]].desc].report[9:8] == 2'd3,
+            $sformatf("pulse of %0d cycles %0d cycles after the last pilot beat on the read side: report %s",
+                      window_pulse_width[r], window_pulse_offset[r], hex64(descs[bursts[lost[r]].desc].report)));
+    end
+  endtask
+
+  // FINE WORD AT THE RESET
+
+  // The pulse comes about when the burst's word leaves the CORDIC. The burst may be reported done
+  // or aborted, but the read side must not take the word after its own release, which would set
+  // combined_late. Each round's reset clears the flag, so it is read before the next pulse, and
+  // the next burst is placed far enough ahead for that read.
+  task automatic fine_word_pulse();
+    int index;
+
+    watchdog_cycles = cycle + 10000;
+    drain(40);
+    index = add_lost_burst(pick_onu(0), pick_frequency(660, 250.0), ST_DONE | ST_ABORT, 20);
+    foreach (fine_pulse_offset[r]) begin
+      dsp_pulse(last_pilot_read(index) + fine_pulse_offset[r], fine_pulse_width[r]);
+      if (r + 1 < fine_pulse_offset.size()) begin
+        index = add_lost_burst(pick_onu(r + 1), pick_frequency(661 + r, 250.0), ST_DONE | ST_ABORT, 160);
+      end
+      wait_ring_cycles(ALLOW_RING + 4);
+      expect_register("combined_late", 16'h0008, 32'h2, 32'h0);
+    end
+    drain(0);
+  endtask
+
+  // RUNS OF THEIR OWN
+
+  task automatic test_pulse_case(string name, string check_name);
+    require_common();
+    require("pulse_plan");
+    require(check_name);
+    watchdog_cycles = 20000;
+    open_test(16, 8'h21, 8'h42, 8'h63, 8'h84);
+    case (name)
+      "coarse_word_pulse": coarse_word_pulse();
+      "last_window_pulse": last_window_pulse();
+      default: fine_word_pulse();
+    endcase
+    void'(add_burst(64, pick_onu(5), 0, 2, pick_frequency(680, 250.0), 0, 48));
+    drain(40);
+    close_test();
+  endtask
--- a/tb/golmud_cfo_tb.sv
+++ b/tb/golmud_cfo_tb.sv
@@ -2750,6 +2750,10 @@
     require("held_word_cleared");
     require("write_cut_by_reset");
     require("ring_bound");
+    require("pulse_plan");
+    require("coarse_word_pulse");
+    require("last_window_pulse");
+    require("combined_late");
     watchdog_cycles = 30000;
     open_test(16, 8'h21, 8'h42, 8'h63, 8'h84);
     ring_write(16'h0000, (shadow_dsp_config & ~32'h000f_ff00) | (32'd48 << 8));
@@ -2792,6 +2796,9 @@
     reset_dsp_full_table();
     reset_dsp_sweep_held();
     reset_pulse_sweep();
+    coarse_word_pulse();
+    last_window_pulse();
+    fine_word_pulse();
     held_word_reset();
     write_cut_by_reset();
     read_into_reset();
@@ -4648,6 +4655,8 @@
 
   `include "cfo_tb_order_tests.svh"
 
+  `include "cfo_tb_pulse_tests.svh"
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -4668,6 +4677,9 @@
       "overrun_order": test_overrun_order();
       "ring_result": test_ring_result();
       "ring_reset_cut": test_ring_reset_cut();
+      "coarse_word_pulse": test_pulse_case(test_name, "coarse_word_pulse");
+      "last_window_pulse": test_pulse_case(test_name, "last_window_pulse");
+      "fine_word_pulse": test_pulse_case(test_name, "combined_late");
       default: begin
         check("test_name", 1'b0, $sformatf("unknown test %s", test_name));
       end
