`timescale 1ns/1ps

module cfo_tb_mac_checker (
  input  logic        clk_dsp,
  input  logic        enable,
  input  logic        phase_known,
  input  logic        h_edge_before,      // the edge just passed was a clk_h edge
  input  logic        h_edge_after,       // the next edge is a clk_h edge
  input  logic        hold_waive,         // a clk_h reset may drop a report
  input  logic        reset_window,       // outputs may fall to idle at any edge
  input  logic        o_mac_desc_ready,
  input  logic        o_mac_rpt_valid,
  input  logic [63:0] o_mac_rpt_data,
  input  logic        i_mac_rpt_ready,
  output int          stable_pass,
  output int          stable_fail,
  output int          hold_pass,
  output int          hold_fail
);

  logic [65:0] previous;
  bit          previous_ok = 1'b0;
  bit          waiting = 1'b0;
  logic [63:0] waiting_data;

  initial begin
    stable_pass = 0;
    stable_fail = 0;
    hold_pass = 0;
    hold_fail = 0;
  end

  always @(negedge clk_dsp) begin
    logic [65:0] sample;

    sample = {o_mac_desc_ready, o_mac_rpt_valid, o_mac_rpt_data};

    // CHANGES ONLY AT CLK_H EDGES
    if (enable && phase_known && previous_ok && !h_edge_before) begin
      if (sample === previous || (reset_window && o_mac_desc_ready === 1'b0 && o_mac_rpt_valid === 1'b0)) begin
        stable_pass++;
      end else begin
        stable_fail++;
        $display("%0t mac_stable FAIL: MAC outputs changed between clk_h edges", $time);
      end
    end
    previous = sample;
    previous_ok = enable && phase_known;

    // REPORT HELD UNTIL TAKEN
    if (enable && phase_known && h_edge_after) begin
      if (waiting && !hold_waive) begin
        if (o_mac_rpt_valid === 1'b1 && o_mac_rpt_data === waiting_data) begin
          hold_pass++;
        end else begin
          hold_fail++;
          $display("%0t rpt_hold FAIL: report %h withdrawn or changed before it was taken", $time, waiting_data);
        end
      end
      waiting = (o_mac_rpt_valid === 1'b1) && (i_mac_rpt_ready !== 1'b1);
      waiting_data = o_mac_rpt_data;
    end
    if (!enable || !phase_known || hold_waive) begin
      waiting = 1'b0;
    end
  end

endmodule
