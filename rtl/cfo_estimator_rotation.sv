// One vectoring micro-rotation of the estimator's CORDIC.
module cfo_estimator_rotation #(
  parameter int          SHIFT = 0,
  parameter logic [15:0] ANGLE = 16'd0
) (
  input  logic signed [20:0] x_in,
  input  logic signed [20:0] y_in,
  input  logic        [15:0] z_in,
  output logic signed [20:0] x_out,
  output logic signed [20:0] y_out,
  output logic        [15:0] z_out
);

  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;

  assign x_shifted = x_in >>> SHIFT;
  assign y_shifted = y_in >>> SHIFT;

  always_comb begin
    if (y_in[20]) begin
      x_out = x_in - y_shifted;
      y_out = y_in + x_shifted;
      z_out = z_in - ANGLE;
    end else begin
      x_out = x_in + y_shifted;
      y_out = y_in - x_shifted;
      z_out = z_in + ANGLE;
    end
  end

endmodule
