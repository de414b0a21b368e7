// Ring side of the register ring node: forwarding, commands and handshake requests.
module cfo_ring_node (
  input  logic        clk_ring,
  input  logic        reset_ring,
  input  logic        i_ring_frame,
  input  logic [7:0]  i_ring_data,
  output logic        o_ring_frame,
  output logic [7:0]  o_ring_data,
  output logic        access_write,    // held while a request is up
  output logic [9:0]  access_address,  // word address inside the domain
  output logic [31:0] access_wdata,
  output logic        dsp_request,
  input  logic        dsp_ack,         // synchronized
  input  logic        dsp_ready,       // synchronized
  input  logic [31:0] dsp_rdata,       // stable while dsp_ack
  output logic        h_request,
  input  logic        h_ack,           // synchronized
  input  logic        h_ready,         // synchronized
  input  logic [31:0] h_rdata          // stable while h_ack
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] COLLECT = 3'd1;
  localparam logic [2:0] LAUNCH = 3'd2;
  localparam logic [2:0] REQUEST = 3'd3;
  localparam logic [2:0] RELEASE = 3'd4;

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] COMMAND_FETCH = 8'h03;

  // BYTE POSITION

  logic [3:0]  position;       // index of the next byte of a frame, 8 outside a frame
  logic        frame_mine;     // hop count of the current frame was 0
  logic [7:0]  address_high;
  logic [7:2]  address_low;    // byte address bits 1:0 are ignored
  logic [2:0]  byte_index;
  logic        mine;

  assign byte_index = i_ring_frame ? 3'd0 : position[2:0];
  assign mine = ~i_ring_frame & ~position[3] & frame_mine;

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      position <= 4'd8;
      frame_mine <= 1'b0;
    end else begin
      if (i_ring_frame) begin
        position <= 4'd1;
        frame_mine <= i_ring_data == 8'd0;
      end else if (~position[3]) begin
        position <= position + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (byte_index == 3'd1) begin
      address_high <= i_ring_data;
    end
    if (byte_index == 3'd2) begin
      address_low <= i_ring_data[7:2];
    end
  end

  // COMMAND DECODE

  logic [2:0]  state;
  logic        access_h;       // access goes to clk_h
  logic        result_valid;
  logic        result_error;
  logic [31:0] result_data;
  logic        fetch_pending;  // this frame is a fetch
  logic        fetch_valid;    // and it found a result

  logic        command_byte;
  logic        is_write;
  logic        is_read;
  logic        is_fetch;
  logic        target_h;
  logic        memory_window;
  logic        register_window;
  logic        mapped;
  logic        target_ready;
  logic        busy;
  logic        start;
  logic        refuse;
  logic [7:0]  status;

  assign command_byte = mine & byte_index == 3'd3;
  assign is_write = i_ring_data == COMMAND_WRITE;
  assign is_read = i_ring_data == COMMAND_READ;
  assign is_fetch = i_ring_data == COMMAND_FETCH;

  assign target_h = address_high[4];
  assign memory_window = address_high[3:2] == 2'b01;
  assign register_window = address_high[3:0] == 4'd0 && address_low[7:4] == 4'd0
                           && ~(target_h && address_low[3:2] == 2'd3);
  assign mapped = address_high[7:5] == 3'd0 && (memory_window || register_window);
  assign target_ready = target_h ? h_ready : dsp_ready;
  assign busy = state != IDLE || dsp_ack || h_ack;
  assign start = command_byte & (is_write | is_read) & mapped & target_ready & ~busy;
  assign refuse = command_byte & (is_write | is_read) & ~start;

  always_comb begin
    status = {4'd0, i_ring_data[3:0]};
    status[4] = start;
    status[5] = refuse;
    if (is_fetch) begin
      status[6] = result_valid;
      status[7] = result_error;
    end
  end

  // OUTPUT BYTE

  logic [7:0] fetch_byte;
  logic [7:0] byte_out;

  always_comb begin
    case (byte_index[1:0])
      2'd0: fetch_byte = result_data[7:0];
      2'd1: fetch_byte = result_data[15:8];
      2'd2: fetch_byte = result_data[23:16];
      default: fetch_byte = result_data[31:24];
    endcase
  end

  always_comb begin
    if (i_ring_frame) begin
      byte_out = i_ring_data - 8'd1;
    end else if (command_byte) begin
      byte_out = status;
    end else if (mine && byte_index[2] && fetch_pending) begin
      byte_out = fetch_valid ? fetch_byte : 8'd0;
    end else begin
      byte_out = i_ring_data;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      o_ring_frame <= 1'b0;
      o_ring_data <= 8'd0;
    end else begin
      o_ring_frame <= i_ring_frame;
      o_ring_data <= byte_out;
    end
  end

  // FETCH

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      fetch_pending <= 1'b0;
      fetch_valid <= 1'b0;
    end else if (i_ring_frame) begin
      fetch_pending <= 1'b0;
      fetch_valid <= 1'b0;
    end else if (command_byte) begin
      fetch_pending <= is_fetch;
      fetch_valid <= is_fetch & result_valid;
    end
  end

  // HANDSHAKE

  logic selected_ack;
  logic selected_ready;

  assign selected_ack = access_h ? h_ack : dsp_ack;
  assign selected_ready = access_h ? h_ready : dsp_ready;

  // The request rises one cycle after the access registers settle, so the held data
  // crosses well ahead of the synchronized request.
  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      state <= IDLE;
      dsp_request <= 1'b0;
      h_request <= 1'b0;
      result_valid <= 1'b0;
      result_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && is_write) begin
            state <= COLLECT;
          end else if (start) begin
            state <= LAUNCH;
            result_valid <= 1'b0;
            result_error <= 1'b0;
          end
        end
        COLLECT: begin
          if (i_ring_frame) begin
            state <= IDLE;
          end else if (mine && byte_index == 3'd7) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (selected_ready) begin
            state <= REQUEST;
            dsp_request <= ~access_h;
            h_request <= access_h;
          end else begin
            state <= RELEASE;
            result_error <= ~access_write;
          end
        end
        REQUEST: begin
          if (selected_ack) begin
            state <= RELEASE;
            dsp_request <= 1'b0;
            h_request <= 1'b0;
            result_valid <= ~access_write;
          end else if (!selected_ready) begin
            state <= RELEASE;
            dsp_request <= 1'b0;
            h_request <= 1'b0;
            result_error <= ~access_write;
          end
        end
        default: begin
          if (!selected_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ACCESS REGISTERS

  always_ff @(posedge clk_ring) begin
    if (start) begin
      access_write <= is_write;
      access_h <= target_h;
      access_address <= {address_high[3:0], address_low};
    end
    if (state == COLLECT && mine && byte_index[2]) begin
      case (byte_index[1:0])
        2'd0: access_wdata[7:0] <= i_ring_data;
        2'd1: access_wdata[15:8] <= i_ring_data;
        2'd2: access_wdata[23:16] <= i_ring_data;
        default: access_wdata[31:24] <= i_ring_data;
      endcase
    end
    if (state == REQUEST && selected_ack && !access_write) begin
      result_data <= access_h ? h_rdata : dsp_rdata;
    end
  end

  // CHECKS

  dsp_request_after_idle : assert property (
    @(posedge clk_ring) disable iff (reset_ring !== 1'b0) $rose(dsp_request) |-> ~dsp_ack && $past(dsp_ready)
  );

  h_request_after_idle : assert property (
    @(posedge clk_ring) disable iff (reset_ring !== 1'b0) $rose(h_request) |-> ~h_ack && $past(h_ready)
  );

endmodule
