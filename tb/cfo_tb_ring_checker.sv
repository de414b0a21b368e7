`timescale 1ns/1ps

module cfo_tb_ring_checker (
  input  logic       clk_ring,
  input  logic       enable,              // forwarding rules apply this cycle
  input  logic       i_ring_frame,
  input  logic [7:0] i_ring_data,
  input  logic       o_ring_frame,
  input  logic [7:0] o_ring_data,
  output int         pass_count,
  output int         fail_count
);

  logic       in_frame;
  logic [7:0] in_data;
  int         position = 8;
  logic [7:0] hop;
  logic [7:0] command;
  logic [7:0] status;

  initial begin
    pass_count = 0;
    fail_count = 0;
  end

  // INPUT AS THE NODE SAMPLED IT
  always @(posedge clk_ring) begin
    in_frame <= i_ring_frame;
    in_data <= i_ring_data;
  end

  // OUTPUT AGAINST THE BYTE ONE CYCLE EARLIER
  always @(negedge clk_ring) begin
    logic [7:0] expected;
    bit         free;
    bit         ok;
    string      rule;

    if (in_frame === 1'b1) begin
      position = 0;
      hop = in_data;
    end else if (position < 8) begin
      position++;
    end

    expected = in_data;
    free = 1'b0;
    rule = "idle byte unchanged";
    if (position == 0) begin
      expected = in_data - 8'd1;
      rule = "hop count decremented";
    end else if (position == 3 && hop == 8'd0) begin
      command = in_data;
      status = o_ring_data;
      free = 1'b1;
      rule = "status keeps the command in bits 3:0";
    end else if (position >= 4 && position < 8 && hop == 8'd0 && command == 8'h03) begin
      expected = status[6] ? o_ring_data : 8'd0;
      rule = "fetch data zero without a result";
    end else if (position < 8) begin
      rule = "frame byte unchanged";
    end

    if (enable) begin
      ok = (o_ring_frame === in_frame);
      if (free) begin
        ok = ok && (o_ring_data[3:0] === in_data[3:0]);
      end else begin
        ok = ok && (o_ring_data === expected);
      end
      if (ok) begin
        pass_count++;
      end else begin
        fail_count++;
        $display("%0t ring_forward FAIL: %s (position %0d, in %b/%h, out %b/%h)",
                 $time, rule, position, in_frame, in_data, o_ring_frame, o_ring_data);
      end
    end
  end

endmodule
