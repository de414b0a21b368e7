// Pilot cross-correlator: pilot memory, hypothesis bank, early peak decision and fine vector.
module cfo_xcorr #(
  parameter int HYPOTHESES = 16
) (
  input  logic         clk_dsp,
  input  logic         reset_dsp_xcorr,
  input  logic         reset_h_xcorr,     // clk_h leaf
  input  logic         h_phase,
  input  logic         bs_valid,
  input  logic [19:0]  bs_beat,
  input  logic [22:0]  bs_pos,
  input  logic [1:0]   bs_pilots,
  input  logic [3:0]   bs_slot,
  input  logic [11:0]  bs_length,
  input  logic [7:0]   bs_onu,
  input  logic [3:0]   bs_tag,
  input  logic         bs_orphan,
  input  logic         bs_missed,
  input  logic [223:0] xc_sample,
  input  logic [19:0]  xc_beat,
  input  logic         pilot_ring_req,
  input  logic         pilot_ring_write,
  input  logic [7:0]   pilot_ring_addr,
  input  logic [31:0]  pilot_ring_wdata,
  output logic         pilot_ring_ack,
  output logic [31:0]  pilot_ring_rdata,
  input  logic         search_pilot_req,
  input  logic [7:0]   search_pilot_addr,
  output logic         search_pilot_grant,
  output logic [31:0]  search_pilot_rdata,   // word of a grant two cycles earlier
  output logic         dec_valid,
  output logic [22:0]  dec_start,
  output logic [11:0]  dec_length,
  output logic [7:0]   dec_onu,
  output logic [4:0]   dec_hypothesis,
  output logic         fv_valid,
  output logic [17:0]  fv_re,
  output logic [17:0]  fv_im,
  output logic [3:0]   fv_tag,
  output logic         fv_overrun,
  output logic [4:0]   fv_hypothesis,
  output logic         xcorr_overrun
);

  localparam int HALF = HYPOTHESES / 2;
  localparam int WORDS_USED = (HYPOTHESES + 6) / 8 + 1;   // pilot words that the slices tap
  localparam int CLASSES_USED = WORDS_USED + 1;

  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_FIRST = 2'd1;
  localparam logic [1:0] CLASS_SECOND = 2'd2;

  // The aligned frame puts the earliest hypothesis s_0 = s_w - HYPOTHESES/2 on lane 0 of
  // aligned beat B, and aligned beat b holds the symbols 8b - shift to 8b - shift + 7.
  // Below, "step" counts the aligned beat in the lane-sum stage relative to B. A burst
  // uses these steps, with W = Np / 8 pilot words and h* the chosen hypothesis:
  //   -3 to W - 4   pilot memory reads of words 0 to W - 1
  //   0             accumulators cleared
  //   W - 8         last accumulation before the decision point s_0 + Np - 64
  //   W - 6         partial metrics valid, compare tree starts
  //   W + ceil(h*/8)  last accumulation of h*

  // BURST START

  // The start step xc_beat - B equals floor((8 xc_beat - s_0) / 8), so one subtraction gives
  // it, and its low bits give the shift. A start that leaves no time for the first pilot
  // read, or lies far away, is refused like an overrun.
  logic [22:0] start_offset;
  logic [19:0] start_step;
  logic        start_in_time;
  logic        start_accepted;
  logic        start_refused;
  logic        busy;

  assign start_offset = {xc_beat, 3'b000} - bs_pos + 23'(HALF);
  assign start_step = start_offset[22:3];
  assign start_in_time = start_step[19:10] == '1 && start_step[9:0] <= 10'h3FD;
  assign start_accepted = bs_valid && !busy && start_in_time;
  assign start_refused = bs_valid && !start_accepted;

  logic [19:0] step;
  logic [1:0]  pilot_code;
  logic [2:0]  shift;
  logic [3:0]  slot;
  logic        burst_orphan;
  logic        burst_missed;
  logic [22:0] first_symbol;
  logic [11:0] burst_length;
  logic [7:0]  burst_onu;
  logic [3:0]  burst_tag;
  logic        final_step;

  // A clk_h reset makes the burst in progress orphan, since the estimator may give its tag
  // to a new burst after the reset.
  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_xcorr) begin
      busy <= 1'b0;
      step <= '0;
      pilot_code <= '0;
      shift <= '0;
      slot <= '0;
      burst_orphan <= 1'b0;
    end else if (start_accepted) begin
      busy <= 1'b1;
      step <= start_step;
      pilot_code <= bs_pilots;
      shift <= start_offset[2:0];
      slot <= bs_slot;
      burst_orphan <= bs_orphan || reset_h_xcorr;
    end else begin
      if (final_step) begin
        busy <= 1'b0;
      end
      if (busy) begin
        step <= step + 20'd1;
      end
      if (reset_h_xcorr) begin
        burst_orphan <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (start_accepted) begin
      burst_missed <= bs_missed;
      first_symbol <= bs_pos - 23'(HALF);
      burst_length <= bs_length;
      burst_onu <= bs_onu;
      burst_tag <= bs_tag;
    end
  end

  // SCHEDULE

  logic [7:0]  words;
  logic [19:0] read_word;
  logic        read_now;
  logic [1:0]  read_class;
  logic [7:0]  read_address;
  logic        clear_step;
  logic        cut_step;
  logic        metric_step;

  assign words = 8'd16 << pilot_code;
  assign read_word = step + 20'd3;
  assign read_now = busy && (read_word >> (5'd4 + 5'(pilot_code))) == '0;
  assign read_class = read_word[3 + pilot_code] ? CLASS_SECOND : CLASS_FIRST;
  assign read_address = {slot, 4'b0000} + {2'b00, read_word[5:0]};
  assign clear_step = busy && step == '0;
  assign cut_step = busy && step == 20'(words) - 20'd8;
  assign metric_step = busy && step == 20'(words) - 20'd6;

  // PILOT MEMORY

  // A ring access takes a cycle in which the pilots do not read. It is held off while its
  // acknowledge is out, since the request is still high in that cycle. The pilot search takes
  // a cycle that neither uses.
  logic        ring_start;
  logic        search_start;
  logic        ring_issued;
  logic        ring_returning;
  logic        ring_ack;
  logic        read_issued;
  logic        read_returning;
  logic [1:0]  issued_class;
  logic [1:0]  returning_class;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_wdata;
  logic [31:0] memory_rdata;

  assign ring_start = pilot_ring_req && !read_now && !ring_issued && !ring_returning && !ring_ack;
  assign search_start = search_pilot_req && !read_now && !ring_start && !reset_dsp_xcorr;
  assign search_pilot_grant = search_start;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_xcorr) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      ring_issued <= 1'b0;
      ring_returning <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      memory_enable <= read_now || ring_start || search_start;
      memory_write <= ring_start && pilot_ring_write;
      read_issued <= read_now;
      read_returning <= read_issued;
      ring_issued <= ring_start;
      ring_returning <= ring_issued;
      ring_ack <= ring_returning;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (read_now) begin
      memory_address <= read_address;
    end else if (ring_start) begin
      memory_address <= pilot_ring_addr;
    end else begin
      memory_address <= search_pilot_addr;
    end
    memory_wdata <= pilot_ring_wdata;
    issued_class <= read_class;
    returning_class <= issued_class;
    if (ring_returning) begin
      pilot_ring_rdata <= memory_rdata;
    end
  end

  assign search_pilot_rdata = memory_rdata;

  assign pilot_ring_ack = ring_ack && !reset_dsp_xcorr;

  cfo_sram_256x32 u_pilot_mem (
    .clk   (clk_dsp),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // PILOT WORD LINE

  // Entry 0 holds the word of the aligned beat in the lane-sum stage. A hypothesis
  // 8a + t taps entries a and a + 1, and the window classes one or two entries later.
  // Each polarization of a symbol is kept as its I sign, its Q sign and whether the two
  // agree, which selects the lane term in every hypothesis.
  logic [47:0] pilot_word [WORDS_USED];
  logic [1:0]  pilot_class [CLASSES_USED];
  logic [47:0] pilot_expanded;

  always_comb begin
    for (int symbol = 0; symbol < 8; symbol++) begin
      for (int pol = 0; pol < 2; pol++) begin
        pilot_expanded[6 * symbol + 3 * pol] = memory_rdata[4 * symbol + 2 * pol];
        pilot_expanded[6 * symbol + 3 * pol + 1] = memory_rdata[4 * symbol + 2 * pol + 1];
        pilot_expanded[6 * symbol + 3 * pol + 2] =
            memory_rdata[4 * symbol + 2 * pol] == memory_rdata[4 * symbol + 2 * pol + 1];
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    pilot_word[0] <= pilot_expanded;
    for (int entry = 1; entry < WORDS_USED; entry++) begin
      pilot_word[entry] <= pilot_word[entry - 1];
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_xcorr) begin
      for (int entry = 0; entry < CLASSES_USED; entry++) begin
        pilot_class[entry] <= CLASS_NONE;
      end
    end else begin
      pilot_class[0] <= read_returning ? returning_class : CLASS_NONE;
      for (int entry = 1; entry < CLASSES_USED; entry++) begin
        pilot_class[entry] <= pilot_class[entry - 1];
      end
    end
  end

  // ALIGNED LANE TERMS

  logic [255:0] lane_terms;

  cfo_xcorr_align u_align (
    .clk_dsp    (clk_dsp),
    .xc_sample  (xc_sample),
    .shift      (shift),
    .lane_terms (lane_terms)
  );

  // HYPOTHESES

  logic [HYPOTHESES*20-1:0]    metrics;
  logic [HYPOTHESES-1:0][67:0] slice_sums;
  logic [HYPOTHESES-1:0]       winner_select;
  logic                        decision_done;
  logic                        selecting_second;

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hypothesis
    localparam int SPLIT = h % 8;
    localparam int DELAY = h / 8;

    logic [((SPLIT == 0) ? 48 : 96)-1:0] pilot_window;
    logic [1:0]                          window_class;

    if (SPLIT == 0) begin : g_aligned
      assign pilot_window = pilot_word[DELAY];
      assign window_class = pilot_class[DELAY + 1];
    end else begin : g_split
      assign pilot_window = {pilot_word[DELAY], pilot_word[DELAY + 1]};
      assign window_class = pilot_class[DELAY + 2];
    end

    cfo_xcorr_hypothesis #(
      .INDEX(h)
    ) u_hypothesis (
      .clk_dsp         (clk_dsp),
      .reset_dsp_xcorr (reset_dsp_xcorr),
      .lane_terms      (lane_terms),
      .pilot_window    (pilot_window),
      .window_class    (window_class),
      .clear           (clear_step),
      .cut             (cut_step),
      .take_first      (winner_select[h] && decision_done),
      .take_second     (winner_select[h] && selecting_second),
      .metric          (metrics[20 * h +: 20]),
      .chosen_sums     (slice_sums[h])
    );
  end

  // PEAK DECISION

  logic [4:0] winner;

  cfo_xcorr_decision #(
    .HYPOTHESES(HYPOTHESES)
  ) u_decision (
    .clk_dsp         (clk_dsp),
    .reset_dsp_xcorr (reset_dsp_xcorr),
    .start           (metric_step),
    .metrics         (metrics),
    .done            (decision_done),
    .winner          (winner),
    .winner_select   (winner_select)
  );

  // The compare tree is done by step W - 3 (three stages at 20 hypotheses). C1 is taken in
  // that cycle and C2 from the next one on, ahead of step W, the last accumulation of
  // hypothesis 0.
  logic [1:0] winner_delay;

  assign winner_delay = 2'((winner + 5'd7) >> 3);
  assign final_step = selecting_second && step == 20'(words) + 20'(winner_delay);

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_xcorr) begin
      selecting_second <= 1'b0;
    end else if (decision_done) begin
      selecting_second <= 1'b1;
    end else if (final_step) begin
      selecting_second <= 1'b0;
    end
  end

  // DECISION OUTPUT

  logic dec_pending;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_xcorr) begin
      dec_pending <= 1'b0;
    end else begin
      dec_pending <= decision_done;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (decision_done) begin
      dec_start <= first_symbol + 23'(winner) + (23'd128 << pilot_code) + 23'd192;
      dec_length <= burst_length;
      dec_onu <= burst_onu;
      dec_hypothesis <= winner;
    end
  end

  assign dec_valid = dec_pending && !reset_dsp_xcorr;

  // CHOSEN SUMS

  logic [67:0] chosen_sums;
  logic [67:0] first_sums;
  logic [67:0] second_sums;

  always_comb begin
    chosen_sums = '0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      chosen_sums = chosen_sums | slice_sums[h];
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (decision_done) begin
      first_sums <= chosen_sums;
    end
    if (selecting_second) begin
      second_sums <= chosen_sums;
    end
  end

  // FINE VECTOR

  logic [17:0] vector_re;
  logic [17:0] vector_im;

  cfo_xcorr_fine u_fine (
    .clk_dsp     (clk_dsp),
    .first_sums  (first_sums),
    .second_sums (second_sums),
    .vector_re   (vector_re),
    .vector_im   (vector_im)
  );

  logic [1:0] fine_stage;
  logic       vector_orphan;
  logic       vector_missed;
  logic       vector_pending;
  logic [3:0] vector_tag;
  logic [4:0] vector_hypothesis;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_xcorr) begin
      fine_stage <= '0;
      vector_orphan <= 1'b0;
      vector_pending <= 1'b0;
    end else begin
      fine_stage <= {fine_stage[0], final_step};
      if (reset_h_xcorr) begin
        vector_orphan <= 1'b1;
      end else if (final_step) begin
        vector_orphan <= burst_orphan;
      end
      if (fine_stage[1] && !vector_orphan && !reset_h_xcorr) begin
        vector_pending <= 1'b1;
      end else if (h_phase || reset_h_xcorr) begin
        vector_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (final_step) begin
      vector_tag <= burst_tag;
      vector_missed <= burst_missed;
      vector_hypothesis <= winner;
    end
  end

  // OVERRUN

  // Refused bursts wait by tag and go out between fine vectors, which always go first. A
  // clk_h reset drops them with the tags they carry.
  logic [15:0] overrun_tags;
  logic [3:0]  overrun_tag;
  logic        overrun_out;
  logic        overrun_pulse;

  always_comb begin
    overrun_tag = '0;
    for (int tag = 15; tag >= 0; tag--) begin
      if (overrun_tags[tag]) begin
        overrun_tag = 4'(tag);
      end
    end
  end

  assign overrun_out = h_phase && !vector_pending && overrun_tags != '0;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_xcorr) begin
      overrun_tags <= '0;
      overrun_pulse <= 1'b0;
    end else begin
      for (int tag = 0; tag < 16; tag++) begin
        if (reset_h_xcorr) begin
          overrun_tags[tag] <= 1'b0;
        end else if (start_refused && !bs_orphan && bs_tag == 4'(tag)) begin
          overrun_tags[tag] <= 1'b1;
        end else if (overrun_out && overrun_tag == 4'(tag)) begin
          overrun_tags[tag] <= 1'b0;
        end
      end
      overrun_pulse <= start_refused;
    end
  end

  assign xcorr_overrun = overrun_pulse && !reset_dsp_xcorr;

  // FINE VECTOR OUTPUT

  // These registers change only at clk_h edges, and the fields are zero without a valid. The
  // vector of a burst that the pilot search missed goes with the overrun flag, so the estimator
  // reports it aborted.
  logic fv_pending;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_xcorr) begin
      fv_pending <= 1'b0;
    end else if (h_phase) begin
      fv_pending <= (vector_pending || overrun_tags != '0) && !reset_h_xcorr;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (h_phase) begin
      if (vector_pending) begin
        fv_re <= vector_re;
        fv_im <= vector_im;
        fv_tag <= vector_tag;
        fv_overrun <= vector_missed;
        fv_hypothesis <= vector_hypothesis;
      end else begin
        fv_re <= '0;
        fv_im <= '0;
        fv_tag <= overrun_tag;
        fv_overrun <= overrun_tags != '0;
        fv_hypothesis <= '0;
      end
    end
  end

  assign fv_valid = fv_pending && !reset_dsp_xcorr;

  // CHECKS

  burst_start_ahead: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp_xcorr !== 1'b0)
    bs_valid |-> signed'(bs_beat - xc_beat) > 0
  ) else $error("burst start came after its effect beat reached the cross-correlator");

  decision_before_last_window: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp_xcorr !== 1'b0)
    busy && step == 20'(words) |-> selecting_second
  ) else $error("peak decision not ready at the last window of hypothesis 0");

  vector_follows_last_window: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp_xcorr !== 1'b0)
    $past(final_step && !burst_orphan, 5) && !$past(reset_h_xcorr, 1) && !$past(reset_h_xcorr, 2)
      && !$past(reset_h_xcorr, 3) && !$past(reset_h_xcorr, 4) && !$past(reset_h_xcorr, 5)
      |-> fv_valid || $past(fv_valid)
  ) else $error("fine vector not sent within 5 cycles of the last window");

  no_vector_after_clk_h_reset: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp_xcorr !== 1'b0)
    reset_h_xcorr && !reset_dsp_xcorr |=> burst_orphan && vector_orphan && !vector_pending && overrun_tags == '0
  ) else $error("a burst from before the clk_h reset can still send a fine vector");

endmodule
