// Reset synchronizer with asynchronous assertion and synchronous release.
module cfo_reset_sync (
  input  logic clk,
  input  logic reset_n,  // asynchronous, active low
  output logic reset     // active high
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_first <= 1'b1;
      stage_second <= 1'b1;
    end else begin
      stage_first <= 1'b0;
      stage_second <= stage_first;
    end
  end

  assign reset = stage_second;

endmodule
