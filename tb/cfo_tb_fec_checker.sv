`timescale 1ns/1ps

module cfo_tb_fec_checker (
  input  logic         clk_dsp,
  input  logic         enable,
  input  logic         phase_known,
  input  logic         q_edge_before,     // the edge just passed was a clk_q edge
  input  logic         reset_window,      // outputs may fall to idle at any edge
  input  logic         o_fec_valid,
  input  logic         o_fec_sob,
  input  logic         o_fec_eob,
  input  logic [7:0]   o_fec_onu,
  input  logic [767:0] o_fec_data,
  output int           zero_pass,
  output int           zero_fail,
  output int           stable_pass,
  output int           stable_fail
);

  logic [778:0] previous;
  bit           previous_ok = 1'b0;

  initial begin
    zero_pass = 0;
    zero_fail = 0;
    stable_pass = 0;
    stable_fail = 0;
  end

  always @(negedge clk_dsp) begin
    logic [778:0] sample;

    sample = {o_fec_valid, o_fec_sob, o_fec_eob, o_fec_onu, o_fec_data};

    // ZERO WHILE NOT VALID
    if (enable && o_fec_valid !== 1'b1) begin
      if (o_fec_valid === 1'b0 && o_fec_sob === 1'b0 && o_fec_eob === 1'b0 && o_fec_onu === 8'd0 && o_fec_data === '0) begin
        zero_pass++;
      end else begin
        zero_fail++;
        $display("%0t fec_zero FAIL: valid %b sob %b eob %b onu %h data nonzero %b",
                 $time, o_fec_valid, o_fec_sob, o_fec_eob, o_fec_onu, |o_fec_data);
      end
    end

    // CHANGES ONLY AT CLK_Q EDGES
    if (enable && phase_known && previous_ok && !q_edge_before) begin
      if (sample === previous || (reset_window && o_fec_valid === 1'b0)) begin
        stable_pass++;
      end else begin
        stable_fail++;
        $display("%0t fec_stable FAIL: FEC outputs changed between clk_q edges", $time);
      end
    end
    previous = sample;
    previous_ok = enable && phase_known;
  end

endmodule
