// Upstream burst carrier-frequency acquisition block of one OLT port.
module golmud_cfo #(
  parameter int HYPOTHESES = 4
) (
  input  logic         clk_dsp,
  input  logic         rst_dsp_n,
  input  logic         rst_h_n,
  input  logic         rst_q_n,
  input  logic         i_eq_valid,
  input  logic         i_eq_sync,
  input  logic [255:0] i_eq_data,
  output logic         o_fec_valid,
  output logic         o_fec_sob,
  output logic         o_fec_eob,
  output logic [7:0]   o_fec_onu,
  output logic [767:0] o_fec_data,
  input  logic         i_mac_desc_valid,
  input  logic [63:0]  i_mac_desc_data,
  output logic         o_mac_desc_ready,
  output logic         o_mac_rpt_valid,
  output logic [63:0]  o_mac_rpt_data,
  input  logic         i_mac_rpt_ready,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         i_ring_frame,
  input  logic [7:0]   i_ring_data,
  output logic         o_ring_frame,
  output logic [7:0]   o_ring_data,
  input  logic         clk_scan,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // CLOCKS AND RESETS

  logic        clock_dsp;
  logic        clock_h;
  logic        clock_q;
  logic        clock_ring;
  logic [19:0] beat_time;
  logic        beat_parity_next;
  logic        h_phase;
  logic        q_phase;
  logic        phase_set;
  logic        strobe_error;
  logic        all_reset;
  logic        hq_reset;
  logic        reset_dsp_input;
  logic        reset_dsp_autocorr;
  logic        reset_dsp_search;
  logic        reset_dsp_buffer;
  logic        reset_dsp_derotator;
  logic        reset_dsp_xcorr;
  logic        reset_dsp_gearbox;
  logic        reset_dsp_ring;
  logic        reset_dsp_estimator;
  logic        reset_h_estimator;
  logic        reset_h_ring;
  logic        reset_h_derotator;
  logic        reset_h_xcorr;
  logic        reset_q_gearbox;
  logic        reset_ring;

  cfo_clocks u_clocks (
    .clk_dsp_in       (clk_dsp),
    .clk_ring_in      (clk_ring),
    .clk_scan         (clk_scan),
    .test_mode        (test_mode),
    .i_eq_sync        (i_eq_sync),
    .all_reset        (all_reset),
    .hq_reset         (hq_reset),
    .clk_dsp          (clock_dsp),
    .clk_h            (clock_h),
    .clk_q            (clock_q),
    .clk_ring         (clock_ring),
    .beat_time        (beat_time),
    .beat_parity_next (beat_parity_next),
    .h_phase          (h_phase),
    .q_phase          (q_phase),
    .phase_set        (phase_set),
    .strobe_error     (strobe_error)
  );

  cfo_resets u_resets (
    .clk_dsp             (clock_dsp),
    .clk_h               (clock_h),
    .clk_q               (clock_q),
    .clk_ring            (clock_ring),
    .rst_dsp_n           (rst_dsp_n),
    .rst_h_n             (rst_h_n),
    .rst_q_n             (rst_q_n),
    .rst_ring_n          (rst_ring_n),
    .phase_set           (phase_set),
    .all_reset           (all_reset),
    .hq_reset            (hq_reset),
    .reset_dsp_input     (reset_dsp_input),
    .reset_dsp_autocorr  (reset_dsp_autocorr),
    .reset_dsp_search    (reset_dsp_search),
    .reset_dsp_buffer    (reset_dsp_buffer),
    .reset_dsp_derotator (reset_dsp_derotator),
    .reset_dsp_xcorr     (reset_dsp_xcorr),
    .reset_dsp_gearbox   (reset_dsp_gearbox),
    .reset_dsp_ring      (reset_dsp_ring),
    .reset_dsp_estimator (reset_dsp_estimator),
    .reset_h_estimator   (reset_h_estimator),
    .reset_h_ring        (reset_h_ring),
    .reset_h_derotator   (reset_h_derotator),
    .reset_h_xcorr       (reset_h_xcorr),
    .reset_q_gearbox     (reset_q_gearbox),
    .reset_ring          (reset_ring)
  );

  // UNIT CONNECTIONS

  logic [255:0] in_beat;
  logic [127:0] in_beat4;
  logic [31:0]  in_signs;
  logic [511:0] wr_word;
  logic         wr_valid;
  logic [255:0] rd_beat;
  logic [19:0]  rd_beat_time;

  logic         ev_valid;
  logic [22:0]  ev_pos;
  logic [23:0]  ev_vec_re;
  logic [23:0]  ev_vec_im;
  logic [1:0]   ev_lag;

  logic         sq_valid;
  logic [3:0]   sq_index;
  logic [22:0]  sq_pos;
  logic [3:0]   sq_slot;
  logic         sq_done;
  logic [3:0]   sq_done_index;
  logic [22:0]  sq_done_pos;
  logic         sq_missed;

  logic         search_pilot_req;
  logic [7:0]   search_pilot_addr;
  logic         search_pilot_grant;
  logic [31:0]  search_pilot_rdata;

  logic         cw_valid;
  logic [23:0]  cw_word;
  logic [22:0]  cw_pos;
  logic [1:0]   cw_pilots;
  logic [3:0]   cw_slot;
  logic [11:0]  cw_length;
  logic [7:0]   cw_onu;
  logic [3:0]   cw_tag;

  logic         fw_valid;
  logic [23:0]  fw_word;
  logic [3:0]   fw_tag;

  logic         bs_valid;
  logic [19:0]  bs_beat;
  logic [22:0]  bs_pos;
  logic [1:0]   bs_pilots;
  logic [3:0]   bs_slot;
  logic [11:0]  bs_length;
  logic [7:0]   bs_onu;
  logic [3:0]   bs_tag;
  logic         bs_orphan;
  logic         bs_missed;

  logic [223:0] xc_sample;
  logic [19:0]  xc_beat;

  logic         dec_valid;
  logic [22:0]  dec_start;
  logic [11:0]  dec_length;
  logic [7:0]   dec_onu;
  logic [4:0]   dec_hypothesis;

  logic         fv_valid;
  logic [17:0]  fv_re;
  logic [17:0]  fv_im;
  logic [3:0]   fv_tag;
  logic         fv_overrun;
  logic [4:0]   fv_hypothesis;

  logic [191:0] soft_sample;
  logic [19:0]  soft_beat;

  logic [1:0]   cfg_lag;
  logic [2:0]   cfg_threshold;
  logic [11:0]  cfg_min_power;
  logic [8:0]   cfg_delay;
  logic [3:0]   cfg_retire_margin;

  logic         pilot_ring_req;
  logic         pilot_ring_write;
  logic [7:0]   pilot_ring_addr;
  logic [31:0]  pilot_ring_wdata;
  logic         pilot_ring_ack;
  logic [31:0]  pilot_ring_rdata;

  logic         onu_ring_req;
  logic         onu_ring_write;
  logic [7:0]   onu_ring_addr;
  logic [31:0]  onu_ring_wdata;
  logic         onu_ring_ack;
  logic [31:0]  onu_ring_rdata;

  logic         combined_late;
  logic         xcorr_overrun;
  logic         search_missed;
  logic         plateau_event;
  logic         dropped_plateau;
  logic         event_overflow;

  // INPUT STAGE

  cfo_input u_input (
    .clk_dsp          (clock_dsp),
    .reset_dsp_input  (reset_dsp_input),
    .i_eq_valid       (i_eq_valid),
    .i_eq_data        (i_eq_data),
    .beat_parity_next (beat_parity_next),
    .in_beat          (in_beat),
    .in_beat4         (in_beat4),
    .in_signs         (in_signs),
    .wr_word          (wr_word),
    .wr_valid         (wr_valid)
  );

  // AUTOCORRELATOR

  cfo_autocorr u_autocorr (
    .clk_dsp            (clock_dsp),
    .reset_dsp_autocorr (reset_dsp_autocorr),
    .beat_time          (beat_time),
    .h_phase            (h_phase),
    .in_beat4           (in_beat4),
    .cfg_lag            (cfg_lag),
    .cfg_threshold      (cfg_threshold),
    .cfg_min_power      (cfg_min_power),
    .ev_valid           (ev_valid),
    .ev_pos             (ev_pos),
    .ev_vec_re          (ev_vec_re),
    .ev_vec_im          (ev_vec_im),
    .ev_lag             (ev_lag),
    .plateau_event      (plateau_event)
  );

  // PILOT SEARCH

  cfo_search u_search (
    .clk_dsp            (clock_dsp),
    .reset_dsp_search   (reset_dsp_search),
    .h_phase            (h_phase),
    .beat_time          (beat_time),
    .in_signs           (in_signs),
    .ev_valid           (ev_valid),
    .ev_pos             (ev_pos),
    .sq_valid           (sq_valid),
    .sq_index           (sq_index),
    .sq_pos             (sq_pos),
    .sq_slot            (sq_slot),
    .sq_done            (sq_done),
    .sq_done_index      (sq_done_index),
    .sq_done_pos        (sq_done_pos),
    .sq_missed          (sq_missed),
    .search_pilot_req   (search_pilot_req),
    .search_pilot_addr  (search_pilot_addr),
    .search_pilot_grant (search_pilot_grant),
    .search_pilot_rdata (search_pilot_rdata),
    .search_missed      (search_missed)
  );

  // BURST BUFFER

  cfo_buffer u_buffer (
    .clk_dsp          (clock_dsp),
    .reset_dsp_buffer (reset_dsp_buffer),
    .beat_time        (beat_time),
    .cfg_delay        (cfg_delay),
    .wr_word          (wr_word),
    .wr_valid         (wr_valid),
    .rd_beat          (rd_beat),
    .rd_beat_time     (rd_beat_time)
  );

  // DEROTATOR

  cfo_derotator #(
    .HYPOTHESES (HYPOTHESES)
  ) u_derotator (
    .clk_dsp             (clock_dsp),
    .reset_dsp_derotator (reset_dsp_derotator),
    .reset_h_derotator   (reset_h_derotator),
    .h_phase             (h_phase),
    .rd_beat             (rd_beat),
    .rd_beat_time        (rd_beat_time),
    .cw_valid            (cw_valid),
    .cw_word             (cw_word),
    .cw_pos              (cw_pos),
    .cw_pilots           (cw_pilots),
    .cw_slot             (cw_slot),
    .cw_length           (cw_length),
    .cw_onu              (cw_onu),
    .cw_tag              (cw_tag),
    .fw_valid            (fw_valid),
    .fw_word             (fw_word),
    .fw_tag              (fw_tag),
    .dec_valid           (dec_valid),
    .dec_start           (dec_start),
    .dec_length          (dec_length),
    .sq_valid            (sq_valid),
    .sq_index            (sq_index),
    .sq_pos              (sq_pos),
    .sq_slot             (sq_slot),
    .sq_done             (sq_done),
    .sq_done_index       (sq_done_index),
    .sq_done_pos         (sq_done_pos),
    .sq_missed           (sq_missed),
    .bs_valid            (bs_valid),
    .bs_beat             (bs_beat),
    .bs_pos              (bs_pos),
    .bs_pilots           (bs_pilots),
    .bs_slot             (bs_slot),
    .bs_length           (bs_length),
    .bs_onu              (bs_onu),
    .bs_tag              (bs_tag),
    .bs_orphan           (bs_orphan),
    .bs_missed           (bs_missed),
    .xc_sample           (xc_sample),
    .xc_beat             (xc_beat),
    .soft_sample         (soft_sample),
    .soft_beat           (soft_beat),
    .combined_late       (combined_late)
  );

  // CROSS-CORRELATOR

  cfo_xcorr #(
    .HYPOTHESES (HYPOTHESES)
  ) u_xcorr (
    .clk_dsp            (clock_dsp),
    .reset_dsp_xcorr    (reset_dsp_xcorr),
    .reset_h_xcorr      (reset_h_xcorr),
    .h_phase            (h_phase),
    .bs_valid           (bs_valid),
    .bs_beat            (bs_beat),
    .bs_pos             (bs_pos),
    .bs_pilots          (bs_pilots),
    .bs_slot            (bs_slot),
    .bs_length          (bs_length),
    .bs_onu             (bs_onu),
    .bs_tag             (bs_tag),
    .bs_orphan          (bs_orphan),
    .bs_missed          (bs_missed),
    .xc_sample          (xc_sample),
    .xc_beat            (xc_beat),
    .pilot_ring_req     (pilot_ring_req),
    .pilot_ring_write   (pilot_ring_write),
    .pilot_ring_addr    (pilot_ring_addr),
    .pilot_ring_wdata   (pilot_ring_wdata),
    .pilot_ring_ack     (pilot_ring_ack),
    .pilot_ring_rdata   (pilot_ring_rdata),
    .search_pilot_req   (search_pilot_req),
    .search_pilot_addr  (search_pilot_addr),
    .search_pilot_grant (search_pilot_grant),
    .search_pilot_rdata (search_pilot_rdata),
    .dec_valid          (dec_valid),
    .dec_start          (dec_start),
    .dec_length         (dec_length),
    .dec_onu            (dec_onu),
    .dec_hypothesis     (dec_hypothesis),
    .fv_valid           (fv_valid),
    .fv_re              (fv_re),
    .fv_im              (fv_im),
    .fv_tag             (fv_tag),
    .fv_overrun         (fv_overrun),
    .fv_hypothesis      (fv_hypothesis),
    .xcorr_overrun      (xcorr_overrun)
  );

  // ESTIMATOR

  cfo_estimator u_estimator (
    .clk_h               (clock_h),
    .reset_h_estimator   (reset_h_estimator),
    .reset_dsp_estimator (reset_dsp_estimator),
    .beat_time           (beat_time),
    .i_mac_desc_valid    (i_mac_desc_valid),
    .i_mac_desc_data     (i_mac_desc_data),
    .o_mac_desc_ready    (o_mac_desc_ready),
    .o_mac_rpt_valid     (o_mac_rpt_valid),
    .o_mac_rpt_data      (o_mac_rpt_data),
    .i_mac_rpt_ready     (i_mac_rpt_ready),
    .ev_valid            (ev_valid),
    .ev_pos              (ev_pos),
    .ev_vec_re           (ev_vec_re),
    .ev_vec_im           (ev_vec_im),
    .ev_lag              (ev_lag),
    .fv_valid            (fv_valid),
    .fv_re               (fv_re),
    .fv_im               (fv_im),
    .fv_tag              (fv_tag),
    .fv_overrun          (fv_overrun),
    .fv_hypothesis       (fv_hypothesis),
    .cw_valid            (cw_valid),
    .cw_word             (cw_word),
    .cw_pos              (cw_pos),
    .cw_pilots           (cw_pilots),
    .cw_slot             (cw_slot),
    .cw_length           (cw_length),
    .cw_onu              (cw_onu),
    .cw_tag              (cw_tag),
    .fw_valid            (fw_valid),
    .fw_word             (fw_word),
    .fw_tag              (fw_tag),
    .cfg_retire_margin   (cfg_retire_margin),
    .onu_ring_req        (onu_ring_req),
    .onu_ring_write      (onu_ring_write),
    .onu_ring_addr       (onu_ring_addr),
    .onu_ring_wdata      (onu_ring_wdata),
    .onu_ring_ack        (onu_ring_ack),
    .onu_ring_rdata      (onu_ring_rdata),
    .dropped_plateau     (dropped_plateau),
    .event_overflow      (event_overflow)
  );

  // GEARBOX

  cfo_gearbox u_gearbox (
    .clk_dsp           (clock_dsp),
    .clk_q             (clock_q),
    .reset_dsp_gearbox (reset_dsp_gearbox),
    .reset_q_gearbox   (reset_q_gearbox),
    .q_phase           (q_phase),
    .soft_sample       (soft_sample),
    .soft_beat         (soft_beat),
    .dec_valid         (dec_valid),
    .dec_start         (dec_start),
    .dec_length        (dec_length),
    .dec_onu           (dec_onu),
    .o_fec_valid       (o_fec_valid),
    .o_fec_sob         (o_fec_sob),
    .o_fec_eob         (o_fec_eob),
    .o_fec_onu         (o_fec_onu),
    .o_fec_data        (o_fec_data)
  );

  // REGISTER RING NODE

  cfo_ring u_ring (
    .clk_ring          (clock_ring),
    .clk_dsp           (clock_dsp),
    .clk_h             (clock_h),
    .reset_ring        (reset_ring),
    .reset_dsp_ring    (reset_dsp_ring),
    .reset_h_ring      (reset_h_ring),
    .i_ring_frame      (i_ring_frame),
    .i_ring_data       (i_ring_data),
    .o_ring_frame      (o_ring_frame),
    .o_ring_data       (o_ring_data),
    .cfg_lag           (cfg_lag),
    .cfg_threshold     (cfg_threshold),
    .cfg_min_power     (cfg_min_power),
    .cfg_delay         (cfg_delay),
    .cfg_retire_margin (cfg_retire_margin),
    .pilot_ring_req    (pilot_ring_req),
    .pilot_ring_write  (pilot_ring_write),
    .pilot_ring_addr   (pilot_ring_addr),
    .pilot_ring_wdata  (pilot_ring_wdata),
    .pilot_ring_ack    (pilot_ring_ack),
    .pilot_ring_rdata  (pilot_ring_rdata),
    .onu_ring_req      (onu_ring_req),
    .onu_ring_write    (onu_ring_write),
    .onu_ring_addr     (onu_ring_addr),
    .onu_ring_wdata    (onu_ring_wdata),
    .onu_ring_ack      (onu_ring_ack),
    .onu_ring_rdata    (onu_ring_rdata),
    .strobe_error      (strobe_error),
    .combined_late     (combined_late),
    .xcorr_overrun     (xcorr_overrun),
    .search_missed     (search_missed),
    .plateau_event     (plateau_event),
    .dropped_plateau   (dropped_plateau),
    .event_overflow    (event_overflow)
  );

  // SCAN

  // The chains are stitched in the layout, which also drives scan_out.
  assign scan_out = '0;

endmodule
