// Compare tree that picks the hypothesis with the largest partial metric, the lowest on a tie.
module cfo_xcorr_decision #(
  parameter int HYPOTHESES = 16
) (
  input  logic                     clk_dsp,
  input  logic                     reset_dsp_xcorr,
  input  logic                     start,           // metrics hold the decision point
  input  logic [HYPOTHESES*20-1:0] metrics,
  output logic                     done,
  output logic [4:0]               winner,
  output logic [HYPOTHESES-1:0]    winner_select
);

  localparam int LEVELS = $clog2(HYPOTHESES);
  localparam int STAGES = (LEVELS + 1) / 2;      // a register after every second level
  localparam int ENTRY = 25;                      // metric and index

  function automatic int count_at(input int level);
    int count;
    count = HYPOTHESES;
    for (int step = 0; step < level; step++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  // VALID TOKEN

  logic [STAGES:0] token;

  assign token[0] = start;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_xcorr) begin
      token[STAGES:1] <= '0;
    end else begin
      token[STAGES:1] <= token[STAGES-1:0];
    end
  end

  assign done = token[STAGES];

  // LEVELS

  // Pairs are formed from neighbours, so the left entry always carries the lower indexes
  // and wins unless the right one is strictly larger. An odd entry passes through. The
  // last level always holds two entries and keeps only the index.
  logic [4:0] final_index;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = count_at(level);
    localparam int ABOVE = count_at(level + 1);

    logic [COUNT*ENTRY-1:0] entries;

    if (level == 0) begin : g_leaves
      for (genvar index = 0; index < HYPOTHESES; index++) begin : g_leaf
        assign entries[ENTRY * index +: ENTRY] = {metrics[20 * index +: 20], 5'(index)};
      end
    end else if (level % 2 == 0) begin : g_registered
      always_ff @(posedge clk_dsp) begin
        entries <= g_level[level - 1].g_pairs.picked;
      end
    end else begin : g_direct
      assign entries = g_level[level - 1].g_pairs.picked;
    end

    if (level < LEVELS - 1) begin : g_pairs
      logic [ABOVE*ENTRY-1:0] picked;

      always_comb begin
        for (int pair = 0; pair < ABOVE; pair++) begin
          if (2 * pair + 1 < COUNT
              && entries[ENTRY * (2 * pair + 1) + 5 +: 20] > entries[ENTRY * (2 * pair) + 5 +: 20]) begin
            picked[ENTRY * pair +: ENTRY] = entries[ENTRY * (2 * pair + 1) +: ENTRY];
          end else begin
            picked[ENTRY * pair +: ENTRY] = entries[ENTRY * (2 * pair) +: ENTRY];
          end
        end
      end
    end else begin : g_last
      assign final_index = (entries[ENTRY + 5 +: 20] > entries[5 +: 20]) ? entries[ENTRY +: 5] : entries[4:0];
    end
  end

  // RESULT

  always_ff @(posedge clk_dsp) begin
    if (token[STAGES-1]) begin
      winner <= final_index;
      for (int index = 0; index < HYPOTHESES; index++) begin
        winner_select[index] <= final_index == 5'(index);
      end
    end
  end

endmodule
