// Static clock select between two clocks.
module cfo_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,  // static: clk_b when 1
  output logic clk_out
);

  logic select_n;

  // The kit has no two-input mux, so an AND-OR cell with both select senses stands in.
  INVx1_ASAP7_75t_L u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
