// clk_dsp side of the register ring node: configuration, status and the pilot memory window.
module cfo_ring_dsp (
  input  logic        clk_dsp,
  input  logic        reset_dsp_ring,
  input  logic        request,          // synchronized
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        ack,
  output logic        ready,
  output logic [31:0] rdata,
  output logic        pilot_ring_req,
  output logic        pilot_ring_write,
  output logic [7:0]  pilot_ring_addr,
  output logic [31:0] pilot_ring_wdata,
  input  logic        pilot_ring_ack,
  input  logic [31:0] pilot_ring_rdata,
  output logic [1:0]  cfg_lag,
  output logic [2:0]  cfg_threshold,
  output logic [11:0] cfg_min_power,
  output logic [8:0]  cfg_delay,
  input  logic        strobe_error,
  input  logic        combined_late,
  input  logic        xcorr_overrun,
  input  logic        search_missed,
  input  logic        plateau_event
);

  logic        register_write;
  logic [1:0]  register_index;
  logic [31:0] register_wdata;
  logic [31:0] register_rdata;

  cfo_ring_target u_target (
    .clk            (clk_dsp),
    .reset          (reset_dsp_ring),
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
    .memory_req     (pilot_ring_req),
    .memory_write   (pilot_ring_write),
    .memory_addr    (pilot_ring_addr),
    .memory_wdata   (pilot_ring_wdata),
    .memory_ack     (pilot_ring_ack),
    .memory_rdata   (pilot_ring_rdata)
  );

  // STATUS PULSES

  // The pulses come from units across the die, so they are registered here first.
  logic [3:0] error_pulses;    // search_missed, xcorr_overrun, combined_late, strobe_error
  logic       plateau_pulse;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_ring) begin
      error_pulses <= 4'd0;
      plateau_pulse <= 1'b0;
    end else begin
      error_pulses <= {search_missed, xcorr_overrun, combined_late, strobe_error};
      plateau_pulse <= plateau_event;
    end
  end

  // REGISTERS

  logic [1:0]  lag_code;
  logic [2:0]  threshold;
  logic [11:0] min_power;
  logic [8:0]  delay;
  logic [3:0]  status;         // strobe_error, combined_late, xcorr_overrun, search_missed
  logic [15:0] plateau_count;
  logic [3:0]  status_clear;

  assign status_clear = register_write && register_index == 2'd2 ? register_wdata[3:0] : 4'd0;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_ring) begin
      lag_code <= 2'd1;
      threshold <= 3'd5;
      min_power <= 12'd64;
      delay <= 9'd80;
      status <= 4'd0;
      plateau_count <= 16'd0;
    end else begin
      if (register_write && register_index == 2'd0) begin
        lag_code <= register_wdata[1:0];
        threshold <= register_wdata[6:4];
        min_power <= register_wdata[19:8];
      end
      if (register_write && register_index == 2'd1) begin
        delay <= register_wdata[8:0];
      end
      status <= (status & ~status_clear) | error_pulses;
      if (plateau_pulse) begin
        plateau_count <= plateau_count + 16'd1;
      end
    end
  end

  always_comb begin
    case (register_index)
      2'd0: register_rdata = {12'd0, min_power, 1'b0, threshold, 2'd0, lag_code};
      2'd1: register_rdata = {23'd0, delay};
      2'd2: register_rdata = {28'd0, status};
      default: register_rdata = {16'd0, plateau_count};
    endcase
  end

  // CONFIGURATION OUTPUTS

  assign cfg_lag = lag_code;
  assign cfg_threshold = threshold;
  assign cfg_min_power = min_power;
  assign cfg_delay = delay;

endmodule
