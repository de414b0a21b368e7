// Latch-based clock gate.
module cfo_clock_gate (
  input  logic clk,
  input  logic enable,       // sampled while clk is low
  input  logic test_enable,  // holds the gate open
  output logic clk_gated
);

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_gated)
  );

endmodule
