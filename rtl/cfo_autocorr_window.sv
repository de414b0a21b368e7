// Sliding sum over 16 symbols at each of the 8 symbol positions of a beat.
module cfo_autocorr_window (
  input  logic         clk_dsp,
  input  logic         reset_dsp_autocorr,
  input  logic [79:0]  lane_value,     // 10-bit signed, lane k at bit 10k
  output logic [111:0] window_sum,     // 14-bit, the 16 symbols ending at lane k
  output logic [103:0] prefix_sum      // 13-bit, lanes 0 to k of the same beat
);

  logic signed [12:0] value [8];
  logic signed [12:0] low_prefix [4];         // lanes 0 to k
  logic signed [12:0] high_prefix [4];        // lanes 4 to 4 + k
  logic signed [12:0] low_suffix [3];         // lanes k + 1 to 3
  logic signed [12:0] high_suffix [3];        // lanes k + 5 to 7
  logic signed [12:0] low_prefix_q [4];
  logic signed [12:0] high_prefix_q [4];
  logic signed [12:0] low_suffix_q [3];
  logic signed [12:0] high_suffix_q [3];
  logic signed [12:0] prefix [8];
  logic signed [12:0] suffix [7];             // lanes k + 1 to 7
  logic signed [13:0] window [8];
  logic signed [13:0] history [8];            // S(B - 1) + suffix k of beat B - 2
  logic signed [13:0] history_next [8];
  logic signed [12:0] last_suffix [7];        // suffix of beat B - 1

  for (genvar lane = 0; lane < 8; lane++) begin : gen_value
    assign value[lane] = 13'(signed'(lane_value[10 * lane +: 10]));
  end

  // HALF-BEAT SUMS

  always_comb begin
    low_prefix[0] = value[0];
    low_prefix[1] = value[0] + value[1];
    low_prefix[2] = value[0] + value[1] + value[2];
    low_prefix[3] = (value[0] + value[1]) + (value[2] + value[3]);
    high_prefix[0] = value[4];
    high_prefix[1] = value[4] + value[5];
    high_prefix[2] = value[4] + value[5] + value[6];
    high_prefix[3] = (value[4] + value[5]) + (value[6] + value[7]);
    low_suffix[0] = value[1] + value[2] + value[3];
    low_suffix[1] = value[2] + value[3];
    low_suffix[2] = value[3];
    high_suffix[0] = value[5] + value[6] + value[7];
    high_suffix[1] = value[6] + value[7];
    high_suffix[2] = value[7];
  end

  always_ff @(posedge clk_dsp) begin
    low_prefix_q <= low_prefix;
    high_prefix_q <= high_prefix;
    low_suffix_q <= low_suffix;
    high_suffix_q <= high_suffix;
  end

  // BEAT SUMS AND WINDOWS

  // The 16 symbols ending at lane k are lanes 0 to k of this beat, all of the
  // previous beat and lanes k + 1 to 7 of the one before. The last two parts
  // are summed a beat ahead into history.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      prefix[lane] = low_prefix_q[lane];
      prefix[lane + 4] = low_prefix_q[3] + high_prefix_q[lane];
    end
    for (int lane = 0; lane < 3; lane++) begin
      suffix[lane] = low_suffix_q[lane] + high_prefix_q[3];
      suffix[lane + 4] = high_suffix_q[lane];
    end
    suffix[3] = high_prefix_q[3];
    for (int lane = 0; lane < 8; lane++) begin
      window[lane] = 14'(prefix[lane]) + history[lane];
    end
    for (int lane = 0; lane < 7; lane++) begin
      history_next[lane] = 14'(prefix[7]) + 14'(last_suffix[lane]);
    end
    history_next[7] = 14'(prefix[7]);
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_autocorr) begin
      for (int lane = 0; lane < 8; lane++) begin
        history[lane] <= '0;
      end
      for (int lane = 0; lane < 7; lane++) begin
        last_suffix[lane] <= '0;
      end
    end
    else begin
      history <= history_next;
      last_suffix <= suffix;
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int lane = 0; lane < 8; lane++) begin
      window_sum[14 * lane +: 14] <= window[lane];
      prefix_sum[13 * lane +: 13] <= prefix[lane];
    end
  end

endmodule
