// Pairing decision between the oldest plateau event and the oldest descriptor.
module cfo_estimator_pairing (
  input  logic        event_valid,
  input  logic [15:0] event_time,
  input  logic        descriptor_valid,
  input  logic [15:0] window_low,
  input  logic [15:0] window_high,
  input  logic [15:0] timestamp,
  input  logic [3:0]  retire_margin,
  output logic        drop,
  output logic        pair,
  output logic        retire
);

  // WINDOW COMPARES
  logic [15:0] from_high;
  logic [15:0] past_deadline;
  logic        before_window;
  logic        after_window;
  logic        deadline_passed;

  assign from_high = event_time - window_high;
  assign past_deadline = timestamp - window_high - 16'(retire_margin);
  assign before_window = signed'(16'(event_time - window_low)) < 16'sd0;
  assign after_window = !from_high[15] && from_high != 16'd0;
  assign deadline_passed = !past_deadline[15] && past_deadline != 16'd0;

  // RULES
  always_comb begin
    drop = 1'b0;
    pair = 1'b0;
    retire = 1'b0;
    if (event_valid) begin
      if (!descriptor_valid || before_window) begin
        drop = 1'b1;
      end else if (!after_window) begin
        pair = 1'b1;
      end else begin
        retire = 1'b1;
      end
    end else if (descriptor_valid && deadline_passed) begin
      retire = 1'b1;
    end
  end

endmodule
