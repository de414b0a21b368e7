// Circular queue of the estimator with its oldest entry at the head.
module cfo_estimator_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 8
) (
  input  logic                       clk_h,
  input  logic                       reset,
  input  logic                       flush,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       head_valid,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;

  // STORAGE
  always_ff @(posedge clk_h) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk_h) begin
    if (reset || flush) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  assign head = entries[read_index];
  assign head_valid = count != '0;

  // CHECKS
  // A push into a full queue is allowed only together with a pop.
  overflow_check: assert property (@(posedge clk_h) disable iff (reset !== 1'b0 || flush)
    !(push && !pop && count == COUNT'(DEPTH)));
  underflow_check: assert property (@(posedge clk_h) disable iff (reset !== 1'b0 || flush)
    !(pop && count == '0));

endmodule
