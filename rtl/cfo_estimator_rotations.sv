// Chain of consecutive CORDIC micro-rotations within one clk_h stage.
module cfo_estimator_rotations #(
  parameter int FIRST = 0,
  parameter int COUNT = 3
) (
  input  logic signed [20:0] x_in,
  input  logic signed [20:0] y_in,
  input  logic        [15:0] z_in,
  output logic signed [20:0] x_out,
  output logic signed [20:0] y_out,
  output logic        [15:0] z_out
);

  // A_i = round(2^16 atan(2^-i) / 2 pi)
  function automatic logic [15:0] angle(input int i);
    case (i)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  for (genvar k = 0; k < COUNT; k++) begin : g_step
    logic signed [20:0] x_from;
    logic signed [20:0] y_from;
    logic        [15:0] z_from;
    logic signed [20:0] x_to;
    logic signed [20:0] y_to;
    logic        [15:0] z_to;

    if (k == 0) begin : g_first
      assign x_from = x_in;
      assign y_from = y_in;
      assign z_from = z_in;
    end else begin : g_next
      assign x_from = g_step[k - 1].x_to;
      assign y_from = g_step[k - 1].y_to;
      assign z_from = g_step[k - 1].z_to;
    end

    cfo_estimator_rotation #(
      .SHIFT (FIRST + k),
      .ANGLE (angle(FIRST + k))
    ) u_rotation (
      .x_in  (x_from),
      .y_in  (y_from),
      .z_in  (z_from),
      .x_out (x_to),
      .y_out (y_to),
      .z_out (z_to)
    );
  end

  assign x_out = g_step[COUNT - 1].x_to;
  assign y_out = g_step[COUNT - 1].y_to;
  assign z_out = g_step[COUNT - 1].z_to;

endmodule
