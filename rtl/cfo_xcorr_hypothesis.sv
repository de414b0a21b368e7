// One timing hypothesis: QPSK products, half sums C1 and C2, and the partial metric.
module cfo_xcorr_hypothesis #(
  parameter int INDEX = 0,
  localparam int SPLIT = INDEX % 8,
  localparam int PILOT_BITS = (SPLIT == 0) ? 48 : 96
) (
  input  logic                  clk_dsp,
  input  logic                  reset_dsp_xcorr,
  input  logic [255:0]          lane_terms,
  input  logic [PILOT_BITS-1:0] pilot_window,   // pilot words of the windows that touch this beat
  input  logic [1:0]            window_class,   // 0 none, 1 first half, 2 second half
  input  logic                  clear,
  input  logic                  cut,            // the decision point falls after this beat
  input  logic                  take_first,
  input  logic                  take_second,
  output logic [19:0]           metric,
  output logic [67:0]           chosen_sums     // X re, X im, Y re, Y im of 17 bits
);

  // The windows of this hypothesis start on lane SPLIT of the aligned beats. Lanes below
  // SPLIT close the window that began on the previous beat, the others open the next one.

  localparam logic [1:0] CLASS_FIRST = 2'd1;
  localparam logic [1:0] CLASS_SECOND = 2'd2;

  function automatic int sum_bits(input int lanes);
    return $clog2(128 * lanes + 1) + 1;
  endfunction

  localparam int HIGH_BITS = sum_bits(8 - SPLIT);
  localparam int WINDOW_BITS = sum_bits(8);

  // QPSK PRODUCTS

  // y conj(p) is (A, B) for p = 1 + j, (-B, A) for 1 - j, (B, -A) for -1 + j and (-A, -B)
  // for -1 - j, with A = I + Q and B = Q - I. A negation is kept as an inverted word and a
  // carry, which the lane sums add in.
  logic [7:0] product_word [8][4];
  logic       product_carry [8][4];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    localparam int SYMBOL = (SPLIT == 0) ? lane : lane + 8 - SPLIT;
    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
      logic [7:0] sum_term;
      logic [7:0] difference_term;
      logic       sign_i;
      logic       sign_q;
      logic       alike;

      assign sum_term = lane_terms[32 * lane + 16 * pol +: 8];
      assign difference_term = lane_terms[32 * lane + 16 * pol + 8 +: 8];
      assign sign_i = pilot_window[6 * SYMBOL + 3 * pol];
      assign sign_q = pilot_window[6 * SYMBOL + 3 * pol + 1];
      assign alike = pilot_window[6 * SYMBOL + 3 * pol + 2];

      assign product_word[lane][2 * pol] = (alike ? sum_term : difference_term) ^ {8{sign_q}};
      assign product_carry[lane][2 * pol] = sign_q;
      assign product_word[lane][2 * pol + 1] = (alike ? difference_term : sum_term) ^ {8{sign_i}};
      assign product_carry[lane][2 * pol + 1] = sign_i;
    end
  end

  // LANE SUMS AND WINDOW TERM

  // A window takes the high lanes of one beat and the low lanes of the next, so the high
  // sum waits one beat in its register. Just before the decision point the accumulator
  // takes that opening part of the straddling window one beat early, and the next window
  // leaves it out, so the partial sums end exactly there. Its class equals that of the
  // window closing in the same beat.
  logic [HIGH_BITS-1:0]   high_sum [4];
  logic [WINDOW_BITS-1:0] window_sum [4];
  logic [WINDOW_BITS-1:0] window [4];
  logic [16:0]            early [4];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      high_sum[part] = '0;
      for (int lane = SPLIT; lane < 8; lane++) begin
        high_sum[part] = high_sum[part]
                       + HIGH_BITS'(signed'(product_word[lane][part]))
                       + HIGH_BITS'(product_carry[lane][part]);
      end
    end
  end

  if (SPLIT == 0) begin : g_whole
    always_comb begin
      for (int part = 0; part < 4; part++) begin
        window_sum[part] = WINDOW_BITS'(signed'(high_sum[part]));
        early[part] = '0;
      end
    end
  end else begin : g_split
    logic [HIGH_BITS-1:0] high [4];

    always_ff @(posedge clk_dsp) begin
      for (int part = 0; part < 4; part++) begin
        high[part] <= high_sum[part];
      end
    end

    always_comb begin
      for (int part = 0; part < 4; part++) begin
        window_sum[part] = cut ? '0 : WINDOW_BITS'(signed'(high[part]));
        for (int lane = 0; lane < SPLIT; lane++) begin
          window_sum[part] = window_sum[part]
                           + WINDOW_BITS'(signed'(product_word[lane][part]))
                           + WINDOW_BITS'(product_carry[lane][part]);
        end
        early[part] = cut ? 17'(signed'(high[part])) : '0;
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int part = 0; part < 4; part++) begin
      window[part] <= window_sum[part];
    end
  end

  // HALF SUMS

  // The running sum takes every window of the burst. When the first window of the second
  // half arrives, it moves to the finished sum (C1) and restarts, so from then on it is C2.
  logic [16:0] running [4];
  logic [16:0] finished [4];
  logic [16:0] running_next [4];
  logic        second_half;
  logic        half_turn;
  logic        counted;

  assign half_turn = window_class == CLASS_SECOND && !second_half;
  assign counted = window_class == CLASS_FIRST || window_class == CLASS_SECOND;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      if (clear) begin
        running_next[part] = '0;
      end else begin
        running_next[part] = (half_turn ? 17'd0 : running[part])
                           + (counted ? 17'(signed'(window[part])) : 17'd0)
                           + early[part];
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_xcorr) begin
      second_half <= 1'b0;
      for (int part = 0; part < 4; part++) begin
        running[part] <= '0;
        finished[part] <= '0;
      end
    end else begin
      if (clear) begin
        second_half <= 1'b0;
      end else if (half_turn) begin
        second_half <= 1'b1;
      end
      for (int part = 0; part < 4; part++) begin
        running[part] <= running_next[part];
        if (clear) begin
          finished[part] <= '0;
        end else if (half_turn) begin
          finished[part] <= running[part];
        end
      end
    end
  end

  // PARTIAL METRIC

  // |C| is |re| + |im|, a magnitude being the inverted word plus its sign bit. The finished
  // half keeps its figure from the turn, so only the running sum is summed up each cycle.
  logic [18:0] running_magnitude;
  logic [18:0] finished_magnitude;

  always_comb begin
    running_magnitude = '0;
    for (int part = 0; part < 4; part++) begin
      running_magnitude = running_magnitude
                        + 19'(running[part] ^ {17{running[part][16]}}) + 19'(running[part][16]);
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_xcorr || clear) begin
      finished_magnitude <= '0;
    end else if (half_turn) begin
      finished_magnitude <= running_magnitude;
    end
  end

  always_ff @(posedge clk_dsp) begin
    metric <= 20'(running_magnitude) + 20'(finished_magnitude);
  end

  // SELECTION

  // C1 is taken once it is final, C2 in every cycle up to the last window, both through the
  // same OR tree in the parent.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      chosen_sums[17 * part +: 17] = ({17{take_first}} & finished[part])
                                   | ({17{take_second}} & running_next[part]);
    end
  end

endmodule
