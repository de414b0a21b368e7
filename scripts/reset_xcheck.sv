`timescale 1ps/1fs

`ifndef HYPOTHESES
`define HYPOTHESES 4
`endif

module reset_xcheck_bench;

  localparam real DSP_HALF = 338.983;   // clk_dsp at 1.475 GHz
  localparam real RING_HALF = 2500.0;   // clk_ring at 200 MHz
  localparam real RING_START = 1234.5;  // an arbitrary phase against clk_dsp
  localparam int HOLD_CYCLES = 64;      // clk_dsp cycles with every reset asserted
  localparam int STROBE_CYCLE = HOLD_CYCLES + 8;
  localparam int LAST_CYCLE = HOLD_CYCLES + 320;

  logic         clk_dsp;
  logic         clk_ring;
  logic         reset_n;
  logic         eq_sync;
  logic         fec_valid;
  logic         fec_sob;
  logic         fec_eob;
  logic [7:0]   fec_onu;
  logic [767:0] fec_data;
  logic         desc_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         ring_frame;
  logic [7:0]   ring_data;
  logic [31:0]  scan_out;

  // DESIGN
  golmud_cfo #(.HYPOTHESES(`HYPOTHESES)) dut (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (reset_n),
    .rst_h_n          (reset_n),
    .rst_q_n          (reset_n),
    .i_eq_valid       (1'b0),
    .i_eq_sync        (eq_sync),
    .i_eq_data        (256'd0),
    .o_fec_valid      (fec_valid),
    .o_fec_sob        (fec_sob),
    .o_fec_eob        (fec_eob),
    .o_fec_onu        (fec_onu),
    .o_fec_data       (fec_data),
    .i_mac_desc_valid (1'b0),
    .i_mac_desc_data  (64'd0),
    .o_mac_desc_ready (desc_ready),
    .o_mac_rpt_valid  (rpt_valid),
    .o_mac_rpt_data   (rpt_data),
    .i_mac_rpt_ready  (1'b1),
    .clk_ring         (clk_ring),
    .rst_ring_n       (reset_n),
    .i_ring_frame     (1'b0),
    .i_ring_data      (8'd0),
    .o_ring_frame     (ring_frame),
    .o_ring_data      (ring_data),
    .clk_scan         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (32'd0),
    .scan_out         (scan_out)
  );

  // CLOCKS
  initial begin
    clk_dsp = 1'b0;
    forever #(DSP_HALF) clk_dsp = ~clk_dsp;
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_START);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  // OUTPUTS
  // Control outputs first; the data buses are counted but only reported.
  localparam int WATCHED = 10;
  localparam int CONTROL = 8;
  string names [WATCHED] = '{"o_mac_desc_ready", "o_mac_rpt_valid", "o_fec_valid", "o_fec_sob",
                             "o_fec_eob", "o_ring_frame", "o_ring_data", "o_fec_onu",
                             "o_fec_data", "o_mac_rpt_data"};
  logic unknown [WATCHED];
  string values [WATCHED];
  int   unknown_count [WATCHED];
  int   last_unknown [WATCHED];
  int   first_check;

  always_comb begin
    unknown[0] = $isunknown(desc_ready);
    unknown[1] = $isunknown(rpt_valid);
    unknown[2] = $isunknown(fec_valid);
    unknown[3] = $isunknown(fec_sob);
    unknown[4] = $isunknown(fec_eob);
    unknown[5] = $isunknown(ring_frame);
    unknown[6] = $isunknown(ring_data);
    unknown[7] = $isunknown(fec_onu);
    unknown[8] = $isunknown(fec_data);
    unknown[9] = $isunknown(rpt_data);
    values[0] = $sformatf("%b", desc_ready);
    values[1] = $sformatf("%b", rpt_valid);
    values[2] = $sformatf("%b", fec_valid);
    values[3] = $sformatf("%b", fec_sob);
    values[4] = $sformatf("%b", fec_eob);
    values[5] = $sformatf("%b", ring_frame);
    values[6] = $sformatf("%h", ring_data);
    values[7] = $sformatf("%h", fec_onu);
    values[8] = $isunknown(fec_data) ? "x" : fec_data == '0 ? "0" : "other";
    values[9] = $isunknown(rpt_data) ? "x" : rpt_data == '0 ? "0" : "other";
  end

  // RUN
  // Outputs are sampled in the middle of every clk_dsp cycle, counted from reset assertion at 0.
  initial begin
    if (!$value$plusargs("first_check=%d", first_check)) first_check = 48;
    for (int index = 0; index < WATCHED; index++) begin
      unknown_count[index] = 0;
      last_unknown[index] = -1;
    end
    reset_n = 1'b0;
    eq_sync = 1'b0;
    for (int cycle = 0; cycle <= LAST_CYCLE; cycle++) begin
      @(negedge clk_dsp);
      if (cycle == HOLD_CYCLES) reset_n = 1'b1;
      eq_sync = cycle == STROBE_CYCLE;
      for (int index = 0; index < WATCHED; index++) begin
        if (unknown[index]) begin
          last_unknown[index] = cycle;
          if (cycle >= first_check) unknown_count[index]++;
        end
      end
    end

    $display("RESETS asserted 0 released %0d strobe %0d checked %0d to %0d", HOLD_CYCLES, STROBE_CYCLE,
             first_check, LAST_CYCLE);
    for (int index = 0; index < WATCHED; index++) begin
      $display("OUTPUT %s %s unknown_samples %0d last_unknown_cycle %0d final %s", names[index],
               index < CONTROL ? "control" : "data", unknown_count[index], last_unknown[index], values[index]);
    end
    $display("END");
    $finish;
  end

endmodule
