// clk_h side of the register ring node: configuration, status and the ONU table window.
module cfo_ring_h (
  input  logic        clk_h,
  input  logic        reset_h_ring,
  input  logic        request,          // synchronized
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        ack,
  output logic        ready,
  output logic [31:0] rdata,
  output logic        onu_ring_req,
  output logic        onu_ring_write,
  output logic [7:0]  onu_ring_addr,
  output logic [31:0] onu_ring_wdata,
  input  logic        onu_ring_ack,
  input  logic [31:0] onu_ring_rdata,
  output logic [3:0]  cfg_retire_margin,
  input  logic        dropped_plateau,
  input  logic        event_overflow
);

  logic        register_write;
  logic [1:0]  register_index;
  logic [31:0] register_wdata;
  logic [31:0] register_rdata;

  cfo_ring_target u_target (
    .clk            (clk_h),
    .reset          (reset_h_ring),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .ack            (ack),
    .ready          (ready),
    .rdata          (rdata),
    .register_write (register_write),
    .register_index (register_index),
    .register_wdata (register_wdata),
    .register_rdata (register_rdata),
    .memory_req     (onu_ring_req),
    .memory_write   (onu_ring_write),
    .memory_addr    (onu_ring_addr),
    .memory_wdata   (onu_ring_wdata),
    .memory_ack     (onu_ring_ack),
    .memory_rdata   (onu_ring_rdata)
  );

  // STATUS PULSES

  logic dropped_pulse;
  logic overflow_pulse;

  always_ff @(posedge clk_h) begin
    if (reset_h_ring) begin
      dropped_pulse <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      dropped_pulse <= dropped_plateau;
      overflow_pulse <= event_overflow;
    end
  end

  // REGISTERS

  logic [3:0]  retire_margin;
  logic [15:0] dropped_plateaus;
  logic        overflow_seen;

  always_ff @(posedge clk_h) begin
    if (reset_h_ring) begin
      retire_margin <= 4'd8;
      dropped_plateaus <= 16'd0;
      overflow_seen <= 1'b0;
    end else begin
      if (register_write && register_index == 2'd0) begin
        retire_margin <= register_wdata[3:0];
      end
      if (dropped_pulse) begin
        dropped_plateaus <= dropped_plateaus + 16'd1;
      end
      if (overflow_pulse) begin
        overflow_seen <= 1'b1;
      end else if (register_write && register_index == 2'd2 && register_wdata[0]) begin
        overflow_seen <= 1'b0;
      end
    end
  end

  always_comb begin
    case (register_index)
      2'd0: register_rdata = {28'd0, retire_margin};
      2'd1: register_rdata = {16'd0, dropped_plateaus};
      default: register_rdata = {31'd0, overflow_seen};
    endcase
  end

  assign cfg_retire_margin = retire_margin;

endmodule
