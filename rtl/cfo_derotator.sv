// Derotator that removes the frequency offset of each burst as it is read back from the buffer.
module cfo_derotator #(
  parameter int HYPOTHESES = 16
) (
  input  logic         clk_dsp,
  input  logic         reset_dsp_derotator,
  input  logic         reset_h_derotator,     // clk_h leaf
  input  logic         h_phase,
  input  logic [255:0] rd_beat,
  input  logic [19:0]  rd_beat_time,
  input  logic         cw_valid,
  input  logic [23:0]  cw_word,
  input  logic [22:0]  cw_pos,
  input  logic [1:0]   cw_pilots,
  input  logic [3:0]   cw_slot,
  input  logic [11:0]  cw_length,
  input  logic [7:0]   cw_onu,
  input  logic [3:0]   cw_tag,
  input  logic         fw_valid,
  input  logic [23:0]  fw_word,
  input  logic [3:0]   fw_tag,
  input  logic         dec_valid,
  input  logic [22:0]  dec_start,
  input  logic [11:0]  dec_length,
  output logic         sq_valid,
  output logic [3:0]   sq_index,
  output logic [22:0]  sq_pos,
  output logic [3:0]   sq_slot,
  input  logic         sq_done,
  input  logic [3:0]   sq_done_index,
  input  logic [22:0]  sq_done_pos,
  input  logic         sq_missed,
  output logic         bs_valid,
  output logic [19:0]  bs_beat,
  output logic [22:0]  bs_pos,
  output logic [1:0]   bs_pilots,
  output logic [3:0]   bs_slot,
  output logic [11:0]  bs_length,
  output logic [7:0]   bs_onu,
  output logic [3:0]   bs_tag,
  output logic         bs_orphan,
  output logic         bs_missed,
  output logic [223:0] xc_sample,
  output logic [19:0]  xc_beat,
  output logic [191:0] soft_sample,
  output logic [19:0]  soft_beat,
  output logic         combined_late
);

  // LOADER

  logic        coarse_load;
  logic [23:0] coarse_word;
  logic [23:0] coarse_times3;
  logic [23:0] coarse_times5;
  logic [23:0] coarse_times7;
  logic        fine_load;
  logic [23:0] fine_word;
  logic [23:0] fine_times3;
  logic [23:0] fine_times5;
  logic [23:0] fine_times7;

  cfo_derotator_loader #(
    .HYPOTHESES(HYPOTHESES)
  ) u_loader (
    .clk_dsp       (clk_dsp),
    .reset_dsp     (reset_dsp_derotator),
    .reset_h       (reset_h_derotator),
    .h_phase       (h_phase),
    .rd_beat_time  (rd_beat_time),
    .cw_valid      (cw_valid),
    .cw_word       (cw_word),
    .cw_pos        (cw_pos),
    .cw_pilots     (cw_pilots),
    .cw_slot       (cw_slot),
    .cw_length     (cw_length),
    .cw_onu        (cw_onu),
    .cw_tag        (cw_tag),
    .fw_valid      (fw_valid),
    .fw_word       (fw_word),
    .fw_tag        (fw_tag),
    .dec_valid     (dec_valid),
    .dec_start     (dec_start),
    .dec_length    (dec_length),
    .sq_valid      (sq_valid),
    .sq_index      (sq_index),
    .sq_pos        (sq_pos),
    .sq_slot       (sq_slot),
    .sq_done       (sq_done),
    .sq_done_index (sq_done_index),
    .sq_done_pos   (sq_done_pos),
    .sq_missed     (sq_missed),
    .coarse_load   (coarse_load),
    .coarse_word   (coarse_word),
    .coarse_times3 (coarse_times3),
    .coarse_times5 (coarse_times5),
    .coarse_times7 (coarse_times7),
    .fine_load     (fine_load),
    .fine_word     (fine_word),
    .fine_times3   (fine_times3),
    .fine_times5   (fine_times5),
    .fine_times7   (fine_times7),
    .bs_valid      (bs_valid),
    .bs_beat       (bs_beat),
    .bs_pos        (bs_pos),
    .bs_pilots     (bs_pilots),
    .bs_slot       (bs_slot),
    .bs_length     (bs_length),
    .bs_onu        (bs_onu),
    .bs_tag        (bs_tag),
    .bs_orphan     (bs_orphan),
    .bs_missed     (bs_missed),
    .combined_late (combined_late)
  );

  // NCO

  logic [79:0] phase;

  cfo_derotator_nco u_nco (
    .clk_dsp       (clk_dsp),
    .reset_dsp     (reset_dsp_derotator),
    .coarse_load   (coarse_load),
    .coarse_word   (coarse_word),
    .coarse_times3 (coarse_times3),
    .coarse_times5 (coarse_times5),
    .coarse_times7 (coarse_times7),
    .fine_load     (fine_load),
    .fine_word     (fine_word),
    .fine_times3   (fine_times3),
    .fine_times5   (fine_times5),
    .fine_times7   (fine_times7),
    .phase         (phase)
  );

  // LANES

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    cfo_derotator_lane u_lane (
      .clk_dsp     (clk_dsp),
      .phase       (phase[10 * lane +: 10]),
      .sample      (rd_beat[32 * lane +: 32]),
      .xc_sample   (xc_sample[28 * lane +: 28]),
      .soft_sample (soft_sample[24 * lane +: 24])
    );
  end

  // BEAT TIMES

  logic [19:0] beat_table;
  logic [19:0] beat_product;

  always_ff @(posedge clk_dsp) begin
    beat_table <= rd_beat_time;
    beat_product <= beat_table;
    xc_beat <= beat_product;
    soft_beat <= xc_beat;
  end

endmodule
