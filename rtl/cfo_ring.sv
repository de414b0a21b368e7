// Register ring node with its clk_dsp and clk_h sides.
module cfo_ring (
  input  logic        clk_ring,
  input  logic        clk_dsp,
  input  logic        clk_h,
  input  logic        reset_ring,
  input  logic        reset_dsp_ring,
  input  logic        reset_h_ring,
  input  logic        i_ring_frame,
  input  logic [7:0]  i_ring_data,
  output logic        o_ring_frame,
  output logic [7:0]  o_ring_data,
  output logic [1:0]  cfg_lag,
  output logic [2:0]  cfg_threshold,
  output logic [11:0] cfg_min_power,
  output logic [8:0]  cfg_delay,
  output logic [3:0]  cfg_retire_margin,
  output logic        pilot_ring_req,
  output logic        pilot_ring_write,
  output logic [7:0]  pilot_ring_addr,
  output logic [31:0] pilot_ring_wdata,
  input  logic        pilot_ring_ack,
  input  logic [31:0] pilot_ring_rdata,
  output logic        onu_ring_req,
  output logic        onu_ring_write,
  output logic [7:0]  onu_ring_addr,
  output logic [31:0] onu_ring_wdata,
  input  logic        onu_ring_ack,
  input  logic [31:0] onu_ring_rdata,
  input  logic        strobe_error,
  input  logic        combined_late,
  input  logic        xcorr_overrun,
  input  logic        search_missed,
  input  logic        plateau_event,
  input  logic        dropped_plateau,
  input  logic        event_overflow
);

  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        dsp_request;
  logic        dsp_request_synced;
  logic        dsp_ack;
  logic        dsp_ack_synced;
  logic        dsp_ready;
  logic        dsp_ready_synced;
  logic [31:0] dsp_rdata;
  logic        h_request;
  logic        h_request_synced;
  logic        h_ack;
  logic        h_ack_synced;
  logic        h_ready;
  logic        h_ready_synced;
  logic [31:0] h_rdata;

  // RING SIDE

  cfo_ring_node u_node (
    .clk_ring       (clk_ring),
    .reset_ring     (reset_ring),
    .i_ring_frame   (i_ring_frame),
    .i_ring_data    (i_ring_data),
    .o_ring_frame   (o_ring_frame),
    .o_ring_data    (o_ring_data),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .dsp_request    (dsp_request),
    .dsp_ack        (dsp_ack_synced),
    .dsp_ready      (dsp_ready_synced),
    .dsp_rdata      (dsp_rdata),
    .h_request      (h_request),
    .h_ack          (h_ack_synced),
    .h_ready        (h_ready_synced),
    .h_rdata        (h_rdata)
  );

  // CROSSINGS

  cfo_sync u_sync_dsp_request (
    .clk (clk_dsp),
    .d   (dsp_request),
    .q   (dsp_request_synced)
  );

  cfo_sync u_sync_dsp_ack (
    .clk (clk_ring),
    .d   (dsp_ack),
    .q   (dsp_ack_synced)
  );

  cfo_sync u_sync_dsp_ready (
    .clk (clk_ring),
    .d   (dsp_ready),
    .q   (dsp_ready_synced)
  );

  cfo_sync u_sync_h_request (
    .clk (clk_h),
    .d   (h_request),
    .q   (h_request_synced)
  );

  cfo_sync u_sync_h_ack (
    .clk (clk_ring),
    .d   (h_ack),
    .q   (h_ack_synced)
  );

  cfo_sync u_sync_h_ready (
    .clk (clk_ring),
    .d   (h_ready),
    .q   (h_ready_synced)
  );

  // CLK_DSP SIDE

  cfo_ring_dsp u_dsp (
    .clk_dsp          (clk_dsp),
    .reset_dsp_ring   (reset_dsp_ring),
    .request          (dsp_request_synced),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .ack              (dsp_ack),
    .ready            (dsp_ready),
    .rdata            (dsp_rdata),
    .pilot_ring_req   (pilot_ring_req),
    .pilot_ring_write (pilot_ring_write),
    .pilot_ring_addr  (pilot_ring_addr),
    .pilot_ring_wdata (pilot_ring_wdata),
    .pilot_ring_ack   (pilot_ring_ack),
    .pilot_ring_rdata (pilot_ring_rdata),
    .cfg_lag          (cfg_lag),
    .cfg_threshold    (cfg_threshold),
    .cfg_min_power    (cfg_min_power),
    .cfg_delay        (cfg_delay),
    .strobe_error     (strobe_error),
    .combined_late    (combined_late),
    .xcorr_overrun    (xcorr_overrun),
    .search_missed    (search_missed),
    .plateau_event    (plateau_event)
  );

  // CLK_H SIDE

  cfo_ring_h u_h (
    .clk_h             (clk_h),
    .reset_h_ring      (reset_h_ring),
    .request           (h_request_synced),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .ack               (h_ack),
    .ready             (h_ready),
    .rdata             (h_rdata),
    .onu_ring_req      (onu_ring_req),
    .onu_ring_write    (onu_ring_write),
    .onu_ring_addr     (onu_ring_addr),
    .onu_ring_wdata    (onu_ring_wdata),
    .onu_ring_ack      (onu_ring_ack),
    .onu_ring_rdata    (onu_ring_rdata),
    .cfg_retire_margin (cfg_retire_margin),
    .dropped_plateau   (dropped_plateau),
    .event_overflow    (event_overflow)
  );

endmodule
