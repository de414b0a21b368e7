// Domain side of a ring handshake: register strobes and the memory port.
module cfo_ring_target (
  input  logic        clk,
  input  logic        reset,
  input  logic        request,          // synchronized
  input  logic        access_write,     // held by the ring side while request is up
  input  logic [9:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        ack,
  output logic        ready,
  output logic [31:0] rdata,
  output logic        register_write,
  output logic [1:0]  register_index,
  output logic [31:0] register_wdata,
  input  logic [31:0] register_rdata,
  output logic        memory_req,
  output logic        memory_write,
  output logic [7:0]  memory_addr,
  output logic [31:0] memory_wdata,
  input  logic        memory_ack,
  input  logic [31:0] memory_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] MEMORY = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  logic [1:0] state;
  logic       dropped;     // request fell while the memory was busy
  logic       start;
  logic       memory_access;

  // After a reset the side waits for the request to fall once, so a request left up
  // from before the reset is never taken as a new one.
  assign start = ready & request & state == IDLE;
  assign memory_access = access_address[9:8] == 2'b01;

  // REGISTER ACCESS

  assign register_write = start & ~memory_access & access_write;
  assign register_index = access_address[1:0];
  assign register_wdata = access_wdata;

  // HANDSHAKE

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ready <= 1'b0;
      ack <= 1'b0;
      memory_req <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (!request) begin
        ready <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start && memory_access) begin
            state <= MEMORY;
            memory_req <= 1'b1;
            dropped <= 1'b0;
          end else if (start) begin
            state <= DONE;
            ack <= 1'b1;
          end
        end
        MEMORY: begin
          if (!request) begin
            dropped <= 1'b1;
          end
          if (memory_ack) begin
            memory_req <= 1'b0;
            if (dropped || !request) begin
              state <= IDLE;
            end else begin
              state <= DONE;
              ack <= 1'b1;
            end
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // DATA

  always_ff @(posedge clk) begin
    if (start && memory_access) begin
      memory_write <= access_write;
      memory_addr <= access_address[7:0];
      memory_wdata <= access_wdata;
    end
    if (start && !memory_access) begin
      rdata <= register_rdata;
    end else if (state == MEMORY && memory_ack) begin
      rdata <= memory_rdata;
    end
  end

  // CHECKS

  memory_request_held : assert property (
    @(posedge clk) disable iff (reset !== 1'b0) memory_req && !memory_ack |=> memory_req
  );

  ack_only_on_request : assert property (
    @(posedge clk) disable iff (reset !== 1'b0) $rose(ack) |-> $past(request)
  );

endmodule
