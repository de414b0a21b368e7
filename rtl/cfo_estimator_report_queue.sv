// Report queue whose oldest entry is the registered report output.
module cfo_estimator_report_queue (
  input  logic        clk_h,
  input  logic        reset,
  input  logic        push,
  input  logic [62:0] push_data,
  output logic        o_mac_rpt_valid,
  output logic [63:0] o_mac_rpt_data,
  input  logic        i_mac_rpt_ready,
  output logic        pop
);

  localparam int DEPTH = 16;

  // Slot 0 drives the port, so every report leaves straight from a register.
  logic [62:0] slots [DEPTH];
  logic [4:0]  count;
  logic        valid;

  assign o_mac_rpt_valid = valid && !reset;
  assign o_mac_rpt_data = {1'b0, slots[0]};
  assign pop = o_mac_rpt_valid && i_mac_rpt_ready;

  // SLOT SELECTS
  // Both write positions are decoded early, so the late ready only steers the last mux.
  logic [DEPTH-1:0] write_if_hold;
  logic [DEPTH-1:0] write_if_pop;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      write_if_hold[k] = push && count == 5'(k);
      write_if_pop[k] = push && count == 5'(k + 1);
    end
  end

  // STORAGE
  always_ff @(posedge clk_h) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop) begin
        if (write_if_pop[k]) begin
          slots[k] <= push_data;
        end else if (k < DEPTH - 1) begin
          slots[k] <= slots[(k + 1) % DEPTH];
        end
      end else if (write_if_hold[k]) begin
        slots[k] <= push_data;
      end
    end
  end

  // OCCUPANCY
  logic [4:0] count_next;

  assign count_next = count + 5'(push) - 5'(pop);

  always_ff @(posedge clk_h) begin
    if (reset) begin
      count <= '0;
      valid <= 1'b0;
    end else begin
      count <= count_next;
      valid <= count_next != '0;
    end
  end

  // CHECKS
  overflow_check: assert property (@(posedge clk_h) disable iff (reset !== 1'b0)
    !(push && !pop && count == 5'(DEPTH)));

endmodule
