`timescale 1ps/1ps
module scan_shift_bench;

  localparam int CHAINS = 32;
  localparam time HALF_PERIOD = 5000;  // clk_scan at 100 MHz
  localparam int WINDOW = 64;          // shortest stretch of pattern a length is judged on

  logic         clk_scan;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic [767:0] fec_data;
  logic [7:0]   fec_onu;
  logic [63:0]  rpt_data;
  logic [7:0]   ring_data;
  logic         fec_valid;
  logic         fec_sob;
  logic         fec_eob;
  logic         desc_ready;
  logic         rpt_valid;
  logic         ring_frame;

  // DESIGN
  // Functional clocks stay low, so every clock comes from clk_scan through its mux.
  golmud_cfo dut (
    .clk_dsp          (1'b0),
    .rst_dsp_n        (1'b1),
    .rst_h_n          (1'b1),
    .rst_q_n          (1'b1),
    .i_eq_valid       (1'b0),
    .i_eq_sync        (1'b0),
    .i_eq_data        (256'd0),
    .o_fec_valid      (fec_valid),
    .o_fec_sob        (fec_sob),
    .o_fec_eob        (fec_eob),
    .o_fec_onu        (fec_onu),
    .o_fec_data       (fec_data),
    .i_mac_desc_valid (1'b0),
    .i_mac_desc_data  (64'd0),
    .o_mac_desc_ready (desc_ready),
    .o_mac_rpt_valid  (rpt_valid),
    .o_mac_rpt_data   (rpt_data),
    .i_mac_rpt_ready  (1'b0),
    .clk_ring         (1'b0),
    .rst_ring_n       (1'b1),
    .i_ring_frame     (1'b0),
    .i_ring_data      (8'd0),
    .o_ring_frame     (ring_frame),
    .o_ring_data      (ring_data),
    .clk_scan         (clk_scan),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  int expected_inversions [CHAINS];
  int cycles;
  int seed;

  task automatic read_chains(input string path);
    int file;
    int chain;
    int flops;
    int inversions;
    int fields;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      expected_length[index] = -1;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      fields = $sscanf(line, "%d %d %d", chain, flops, inversions);
      if (fields == 3 && chain >= 0 && chain < CHAINS) begin
        expected_length[chain] = flops;
        expected_inversions[chain] = inversions;
      end
    end
    $fclose(file);
  endtask

  // PATTERN
  // Each chain gets its own xorshift sequence, so a crossed pair of chains shows as a mismatch.
  bit   pattern [CHAINS][$];
  logic observed [CHAINS][$];

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // A length d fits when every output from edge d on is the input of d edges before, inverted
  // or not. observed[k] is the output after edge k + 1.
  function automatic bit fits(int chain, int length, bit inverted);
    if (length < 1 || cycles - length < WINDOW) return 0;
    for (int k = length - 1; k < cycles; k++) begin
      if (observed[chain][k] !== (pattern[chain][k + 1 - length] ^ inverted)) return 0;
    end
    return 1;
  endfunction

  // RUN
  initial begin
    string chains_path;
    bit [31:0] state [CHAINS];
    int longest;
    if (!$value$plusargs("chains=%s", chains_path)) begin
      $display("ERROR no +chains= file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains(chains_path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    if (!$value$plusargs("cycles=%d", cycles)) cycles = longest + 2 * WINDOW;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ seed;
      for (int k = 0; k < cycles; k++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain].push_back(state[chain][0]);
      end
    end

    clk_scan = 1'b0;
    scan_in = '0;
    #(HALF_PERIOD);
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][k];
      end
      #(HALF_PERIOD);
      clk_scan = 1'b1;
      #(HALF_PERIOD);
      clk_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int inverted;
      int first_known;
      measured = -1;
      inverted = -1;
      if (fits(chain, expected_length[chain], expected_inversions[chain] % 2)) begin
        measured = expected_length[chain];
        inverted = expected_inversions[chain] % 2;
      end else begin
        for (int length = 1; length < cycles && measured < 0; length++) begin
          for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
            if (fits(chain, length, polarity)) begin
              measured = length;
              inverted = polarity;
            end
          end
        end
      end
      first_known = cycles + 1;
      for (int k = cycles - 1; k >= 0 && !$isunknown(observed[chain][k]); k--) begin
        first_known = k + 1;
      end
      $display("CHAIN %0d expected %0d measured %0d inverted %0d first_known_edge %0d",
               chain, expected_length[chain], measured, inverted, first_known);
    end
    $display("END %0d chains %0d edges", CHAINS, cycles);
    $finish;
  end

endmodule
