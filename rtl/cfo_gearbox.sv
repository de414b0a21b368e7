// Output gearbox that packs each payload into 768-bit words for the FEC decoder.
module cfo_gearbox (
  input  logic         clk_dsp,
  input  logic         clk_q,
  input  logic         reset_dsp_gearbox,
  input  logic         reset_q_gearbox,     // clk_q leaf
  input  logic         q_phase,
  input  logic [191:0] soft_sample,
  input  logic [19:0]  soft_beat,
  input  logic         dec_valid,
  input  logic [22:0]  dec_start,
  input  logic [11:0]  dec_length,
  input  logic [7:0]   dec_onu,
  output logic         o_fec_valid,
  output logic         o_fec_sob,
  output logic         o_fec_eob,
  output logic [7:0]   o_fec_onu,
  output logic [767:0] o_fec_data
);

  // NEXT PAYLOAD

  logic        next_valid;
  logic [19:0] next_beat;
  logic [2:0]  next_offset;
  logic [11:0] next_length;
  logic [7:0]  next_onu;
  logic        payload_start;

  always_ff @(posedge clk_dsp) begin
    if (dec_valid) begin
      next_beat <= dec_start[22:3];
      next_offset <= dec_start[2:0];
      next_length <= dec_length;
      next_onu <= dec_onu;
    end
  end

  assign payload_start = next_valid && soft_beat == next_beat;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_gearbox) begin
      next_valid <= 1'b0;
    end else if (dec_valid) begin
      next_valid <= 1'b1;
    end else if (payload_start) begin
      next_valid <= 1'b0;
    end
  end

  // CLK_Q PHASE

  // Cycles since the last q_phase, so q_phase falls where the count is 3.
  logic [1:0] q_count;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_gearbox || q_phase) begin
      q_count <= '0;
    end else begin
      q_count <= q_count + 2'd1;
    end
  end

  // PAYLOAD COUNTERS

  logic        active;
  logic [1:0]  quarter;
  logic        first_word;
  logic [11:0] words_left;
  logic [2:0]  offset;
  logic [1:0]  delay;
  logic [7:0]  onu;

  // The aligned beats start in the cycle after the first payload beat, and the first word is
  // complete four cycles after payload_start. The delay moves that cycle, and every later word
  // end, onto a q_phase cycle.
  always_ff @(posedge clk_dsp) begin
    if (payload_start) begin
      offset <= next_offset;
      delay <= ~q_count;
      onu <= next_onu;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_gearbox) begin
      active <= 1'b0;
      quarter <= '0;
      first_word <= 1'b0;
      words_left <= '0;
    end else if (payload_start) begin
      active <= 1'b1;
      quarter <= '0;
      first_word <= 1'b1;
      words_left <= next_length;
    end else if (active) begin
      quarter <= quarter + 2'd1;
      if (quarter == 2'd3) begin
        first_word <= 1'b0;
        words_left <= words_left - 12'd1;
        if (words_left == 12'd1) begin
          active <= 1'b0;
        end
      end
    end
  end

  // ALIGNMENT

  // Aligned beat a holds payload symbols u + 8a to u + 8a + 7, lane i from window symbol
  // offset + i, where the window is the previous soft beat followed by the current one.
  logic [191:0] previous;
  logic [383:0] window;
  logic [191:0] aligned;
  logic [3:0]   aligned_flags;                // valid, word end, first word, last word

  always_ff @(posedge clk_dsp) begin
    previous <= soft_sample;
  end

  assign window = {soft_sample, previous};
  assign aligned = window[24 * offset +: 192];
  assign aligned_flags = {active, active && quarter == 2'd3, first_word, words_left == 12'd1};

  // CLK_Q ALIGNMENT DELAY

  logic [191:0] delayed [3];
  logic [3:0]   delayed_flags [3];
  logic [191:0] selected;
  logic [3:0]   selected_flags;

  always_ff @(posedge clk_dsp) begin
    delayed[0] <= aligned;
    delayed[1] <= delayed[0];
    delayed[2] <= delayed[1];
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_gearbox) begin
      for (int stage = 0; stage < 3; stage++) begin
        delayed_flags[stage] <= '0;
      end
    end else begin
      delayed_flags[0] <= aligned_flags;
      delayed_flags[1] <= delayed_flags[0];
      delayed_flags[2] <= delayed_flags[1];
    end
  end

  always_comb begin
    case (delay)
      2'd0: begin
        selected = aligned;
        selected_flags = aligned_flags;
      end
      2'd1: begin
        selected = delayed[0];
        selected_flags = delayed_flags[0];
      end
      2'd2: begin
        selected = delayed[1];
        selected_flags = delayed_flags[1];
      end
      default: begin
        selected = delayed[2];
        selected_flags = delayed_flags[2];
      end
    endcase
  end

  // ASSEMBLY

  // Quarters 0 to 2 of the word being built, quarter 0 oldest.
  logic [191:0] assembly [3];
  logic         word_done;

  always_ff @(posedge clk_dsp) begin
    assembly[2] <= selected;
    assembly[1] <= assembly[2];
    assembly[0] <= assembly[1];
  end

  assign word_done = selected_flags[3] && selected_flags[2];

  // STAGING

  // clk_q reads these registers, so they change only in q_phase cycles.
  logic         staging_valid;
  logic         staging_sob;
  logic         staging_eob;
  logic [7:0]   staging_onu;
  logic [767:0] staging_data;

  always_ff @(posedge clk_dsp) begin
    if (q_phase) begin
      staging_valid <= word_done && !reset_dsp_gearbox && !reset_q_gearbox;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (q_phase && word_done) begin
      staging_sob <= selected_flags[1];
      staging_eob <= selected_flags[0];
      staging_onu <= onu;
      staging_data <= {selected, assembly[2], assembly[1], assembly[0]};
    end
  end

  // FEC OUTPUT

  logic         fec_valid;
  logic         fec_sob;
  logic         fec_eob;
  logic [7:0]   fec_onu;
  logic [767:0] fec_data;
  logic         fec_open;

  always_ff @(posedge clk_q) begin
    if (reset_q_gearbox) begin
      fec_valid <= 1'b0;
    end else begin
      fec_valid <= staging_valid;
    end
  end

  always_ff @(posedge clk_q) begin
    fec_sob <= staging_sob;
    fec_eob <= staging_eob;
    fec_onu <= staging_onu;
    fec_data <= staging_data;
  end

  // The leaf forces the port idle in the same cycle it asserts, and the zeros while valid is
  // low come after the registers, so the data registers need no reset.
  assign fec_open = fec_valid && !reset_q_gearbox;
  assign o_fec_valid = fec_open;
  assign o_fec_sob = fec_open && fec_sob;
  assign o_fec_eob = fec_open && fec_eob;
  assign o_fec_onu = fec_open ? fec_onu : '0;
  assign o_fec_data = fec_open ? fec_data : '0;

  // CHECKS

  word_end_on_clk_q_edge: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp_gearbox !== 1'b0)
    word_done |-> q_phase
  ) else $error("gearbox word completed off a q_phase cycle");

  payload_not_empty: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp_gearbox !== 1'b0)
    dec_valid |-> dec_length != '0
  ) else $error("decision with zero payload length");

endmodule
