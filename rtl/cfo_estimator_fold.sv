// Quadrant pre-fold of an 18-bit vector into the right half plane.
module cfo_estimator_fold (
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  output logic        [17:0] x_out,         // 0 to 2^17
  output logic signed [18:0] y_out,
  output logic               folded
);

  logic signed [18:0] x_wide;
  logic signed [18:0] y_wide;

  assign x_wide = 19'(x_in);
  assign y_wide = 19'(y_in);
  assign folded = x_in[17];
  assign x_out = 18'(folded ? -x_wide : x_wide);
  assign y_out = folded ? -y_wide : y_wide;

endmodule
