`timescale 1ns/1ps

module golmud_cfo_tb;

  // CONSTANTS
  localparam real SYMBOL_RATE = 11.8e9;
  localparam real PI = 3.14159265358979;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real SNR_DB = 20.0;
  localparam real NOISE_PER_AMPLITUDE = 10.0 ** (-SNR_DB / 20.0);  // noise over signal RMS, per component
  localparam int  SEARCH_FIRST_LAG = -8;
  localparam int  SEARCH_LAST_LAG = 11;
  localparam int  SEARCH_STEPS = 31;
  localparam int  ALLOW_H = 16;             // clk_dsp cycles for a reset to reach or leave a port
  localparam int  ALLOW_Q = 32;
  localparam int  ALLOW_RING = 8;           // clk_ring cycles
  localparam int  RING_BOUND = 16;

  localparam int  SEG_BURST = 0;
  localparam int  SEG_FALSE = 1;

  localparam int  D_WAIT = 0;
  localparam int  D_ACCEPTED = 1;
  localparam int  D_REPORTED = 2;
  localparam int  D_LOST = 3;

  localparam int  ST_DONE = 1;
  localparam int  ST_NOBURST = 2;
  localparam int  ST_ERROR = 4;
  localparam int  ST_ABORT = 8;

  localparam int  EXPECT_ACCEPT = 0;
  localparam int  EXPECT_REFUSE = 1;
  localparam int  EXPECT_EITHER = 2;

  // PORTS OF THE DESIGN
  logic         clk_dsp = 1'b0;
  logic         rst_dsp_n = 1'b0;
  logic         rst_h_n = 1'b0;
  logic         rst_q_n = 1'b0;
  logic         i_eq_valid = 1'b0;
  logic         i_eq_sync = 1'b0;
  logic [255:0] i_eq_data = '0;
  logic         o_fec_valid;
  logic         o_fec_sob;
  logic         o_fec_eob;
  logic [7:0]   o_fec_onu;
  logic [767:0] o_fec_data;
  logic         i_mac_desc_valid = 1'b0;
  logic [63:0]  i_mac_desc_data = '0;
  logic         o_mac_desc_ready;
  logic         o_mac_rpt_valid;
  logic [63:0]  o_mac_rpt_data;
  logic         i_mac_rpt_ready = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         i_ring_frame = 1'b0;
  logic [7:0]   i_ring_data = '0;
  logic         o_ring_frame;
  logic [7:0]   o_ring_data;
  logic         clk_scan = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  golmud_cfo dut (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (rst_dsp_n),
    .rst_h_n          (rst_h_n),
    .rst_q_n          (rst_q_n),
    .i_eq_valid       (i_eq_valid),
    .i_eq_sync        (i_eq_sync),
    .i_eq_data        (i_eq_data),
    .o_fec_valid      (o_fec_valid),
    .o_fec_sob        (o_fec_sob),
    .o_fec_eob        (o_fec_eob),
    .o_fec_onu        (o_fec_onu),
    .o_fec_data       (o_fec_data),
    .i_mac_desc_valid (i_mac_desc_valid),
    .i_mac_desc_data  (i_mac_desc_data),
    .o_mac_desc_ready (o_mac_desc_ready),
    .o_mac_rpt_valid  (o_mac_rpt_valid),
    .o_mac_rpt_data   (o_mac_rpt_data),
    .i_mac_rpt_ready  (i_mac_rpt_ready),
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .i_ring_frame     (i_ring_frame),
    .i_ring_data      (i_ring_data),
    .o_ring_frame     (o_ring_frame),
    .o_ring_data      (o_ring_data),
    .clk_scan         (clk_scan),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RUN OPTIONS
  string test_name = "workload";
  real   period_ns = 0.677966;
  int    hypotheses = 4;
  int    seed = 1;
  bit    keep_going = 1'b0;
  bit    verbose = 1'b0;
  int    watchdog_cycles = 20000;
  int    payload_shift = 0;                 // moves the expected payload, to show the checks failing
  int    missed_plateaus = 4;               // false plateaus behind the burst whose search must miss

  // CASES FROM THE REFERENCE MODEL
  localparam int CASE_LINES = 16384;
  localparam int CASE_WORDS = 4096;

  logic [263:0] case_input [CASE_LINES];
  logic [95:0]  case_desc [256];
  logic [783:0] case_fec [CASE_WORDS];
  logic [63:0]  case_rpt [256];
  logic [31:0]  case_pilot [256];
  logic [515:0] case_payload [CASE_WORDS];
  logic [31:0]  case_config [16];
  string        case_directory = "tests/cases";
  string        case_name = "";
  bit           case_mode = 1'b0;
  bit           case_start_request = 1'b0;
  int           case_first_edge = -1;
  int           case_lines = 0;
  int           case_fec_count = 0;
  int           case_rpt_count = 0;
  int           case_fec_next = 0;
  int           case_rpt_next = 0;
  int           case_words_out = 0;
  int           case_symbols_sent = 0;

  // A payload sent and forwarded at 20 dB correlates with its symbols at about 0.99 after the
  // best constant phase (noise 0.995, 6-bit rounding 0.9996, a residual of 2.4 MHz over 8 words
  // 0.995). One that is off by any number of symbols sees unrelated symbols, so over N symbols
  // its correlation exceeds t with a chance of about exp(-N t^2), 1.5e-7 for t = 0.7 and the
  // shortest payload (N = 32).
  localparam real PAYLOAD_MATCH = 0.7;

  int           payload_burst = 0;          // forwarded payloads of the case so far
  int           payload_words = 0;
  bit           payload_expect_miss = 1'b0;
  real          payload_cross_re [2];
  real          payload_cross_im [2];
  real          payload_received [2];
  real          payload_sent [2];

  // TIME AND PHASE
  int cycle = 0;                            // clk_dsp rising edges so far
  int ring_cycle = 0;
  int strobe_edge = 0;                      // edge that sampled the strobe in force
  bit phase_known = 1'b0;
  bit strobe_request = 1'b0;
  bit strobe_obey = 1'b0;
  int strobe_offset = -1;                   // clk_dsp edges after a clk_q edge, or any
  int strobe_stage = 0;

  always @(posedge clk_dsp) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
  end

  wire h_edge_before = phase_known && (cycle > strobe_edge) && (((cycle - strobe_edge) % 2) == 1);
  wire h_edge_after = phase_known && (((cycle + 1 - strobe_edge) % 2) == 1);
  wire q_edge_before = phase_known && (cycle > strobe_edge) && (((cycle - strobe_edge) % 4) == 1);
  wire q_edge_after = phase_known && (((cycle + 1 - strobe_edge) % 4) == 1);

  function automatic int timestamp_of_edge(int edge_index);
    return (edge_index - strobe_edge - 1) / 2;
  endfunction

  function automatic int frame_index(int symbol);
    return symbol - 8 * (strobe_edge + 1);
  endfunction

  // CHECK BOOKKEEPING
  int    check_pass[string];
  int    check_fail[string];
  string required_checks[$];
  int    failures = 0;
  bit    finished = 1'b0;

  task automatic require(string name);
    required_checks.push_back(name);
    if (!check_pass.exists(name)) begin
      check_pass[name] = 0;
    end
    if (!check_fail.exists(name)) begin
      check_fail[name] = 0;
    end
  endtask

  bit stop_pending = 1'b0;

  function automatic void check(string name, bit ok, string message);
    if (!check_pass.exists(name)) begin
      check_pass[name] = 0;
      check_fail[name] = 0;
    end
    if (ok) begin
      check_pass[name] = check_pass[name] + 1;
    end else begin
      check_fail[name] = check_fail[name] + 1;
      failures++;
      $display("[cycle %0d] CHECK FAIL %s: %s", cycle, name, message);
      if (!keep_going) begin
        stop_pending = 1'b1;
      end
    end
  endfunction

  // The first failure ends the run unless +keep_going is given.
  initial begin
    wait (stop_pending && !finished);
    finished = 1'b1;
    summary();
    $error("bench stopped at its first failing check");
    $finish;
  end

  function automatic string hex64(logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  // CHECKERS AT THE PORTS
  bit ring_check_enable = 1'b0;
  bit fec_check_enable = 1'b0;
  bit mac_hold_waive = 1'b0;
  bit mac_reset_window = 1'b0;
  bit fec_reset_window = 1'b0;
  int ring_forward_pass;
  int ring_forward_fail;
  int fec_zero_pass;
  int fec_zero_fail;
  int fec_stable_pass;
  int fec_stable_fail;
  int mac_stable_pass;
  int mac_stable_fail;
  int rpt_hold_pass;
  int rpt_hold_fail;
  int port_fail_seen = 0;

  cfo_tb_ring_checker u_ring_checker (
    .clk_ring     (clk_ring),
    .enable       (ring_check_enable),
    .i_ring_frame (i_ring_frame),
    .i_ring_data  (i_ring_data),
    .o_ring_frame (o_ring_frame),
    .o_ring_data  (o_ring_data),
    .pass_count   (ring_forward_pass),
    .fail_count   (ring_forward_fail)
  );

  cfo_tb_fec_checker u_fec_checker (
    .clk_dsp       (clk_dsp),
    .enable        (fec_check_enable),
    .phase_known   (phase_known),
    .q_edge_before (q_edge_before),
    .reset_window  (fec_reset_window),
    .o_fec_valid   (o_fec_valid),
    .o_fec_sob     (o_fec_sob),
    .o_fec_eob     (o_fec_eob),
    .o_fec_onu     (o_fec_onu),
    .o_fec_data    (o_fec_data),
    .zero_pass     (fec_zero_pass),
    .zero_fail     (fec_zero_fail),
    .stable_pass   (fec_stable_pass),
    .stable_fail   (fec_stable_fail)
  );

  cfo_tb_mac_checker u_mac_checker (
    .clk_dsp          (clk_dsp),
    .enable           (fec_check_enable),
    .phase_known      (phase_known),
    .h_edge_before    (h_edge_before),
    .h_edge_after     (h_edge_after),
    .hold_waive       (mac_hold_waive),
    .reset_window     (mac_reset_window),
    .o_mac_desc_ready (o_mac_desc_ready),
    .o_mac_rpt_valid  (o_mac_rpt_valid),
    .o_mac_rpt_data   (o_mac_rpt_data),
    .i_mac_rpt_ready  (i_mac_rpt_ready),
    .stable_pass      (mac_stable_pass),
    .stable_fail      (mac_stable_fail),
    .hold_pass        (rpt_hold_pass),
    .hold_fail        (rpt_hold_fail)
  );

  task automatic collect_port_checks();
    check_pass["ring_forward"] = ring_forward_pass;
    check_fail["ring_forward"] = ring_forward_fail;
    check_pass["fec_zero_when_idle"] = fec_zero_pass;
    check_fail["fec_zero_when_idle"] = fec_zero_fail;
    check_pass["fec_stable"] = fec_stable_pass;
    check_fail["fec_stable"] = fec_stable_fail;
    check_pass["mac_stable"] = mac_stable_pass;
    check_fail["mac_stable"] = mac_stable_fail;
    check_pass["rpt_hold"] = rpt_hold_pass;
    check_fail["rpt_hold"] = rpt_hold_fail;
  endtask

  task automatic watch_port_checks();
    int total;

    total = ring_forward_fail + fec_zero_fail + fec_stable_fail + mac_stable_fail + rpt_hold_fail;
    if (total > port_fail_seen) begin
      port_fail_seen = total;
      collect_port_checks();
      failures++;
      if (!keep_going) begin
        stop_pending = 1'b1;
      end
    end
  endtask

  // SUMMARY
  function automatic string pad(string text, int width);
    string padded;

    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  task automatic summary();
    bit missing;
    int count;

    collect_port_checks();
    missing = 1'b0;
    count = 0;
    $display("SUMMARY test=%s hypotheses=%0d cycles=%0d", test_name, hypotheses, cycle);
    foreach (check_pass[name]) begin
      string mark;
      bit    needed;

      needed = 1'b0;
      foreach (required_checks[i]) begin
        if (required_checks[i] == name) begin
          needed = 1'b1;
        end
      end
      mark = "";
      if (needed && check_pass[name] == 0 && check_fail[name] == 0) begin
        mark = " NOT RUN";
        missing = 1'b1;
      end
      $display("  check %s pass %7d fail %5d%s", pad(name, 24), check_pass[name], check_fail[name], mark);
      count += check_fail[name];
    end
    $display("FIGURE cycles %0d", cycle);
    if (count == 0 && failures == 0 && !missing) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  endtask

  // REGISTER SHADOW
  int          onus_in_use [$];
  logic [31:0] shadow_dsp_config = 32'h0000_4051;
  logic [31:0] shadow_delay = 32'd80;
  logic [31:0] shadow_h_config = 32'd8;

  // HASHES FOR REPEATABLE STIMULUS
  function automatic int unsigned mix(int unsigned value);
    int unsigned x;

    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned hash(int unsigned a, int unsigned b, int unsigned c);
    return mix(a ^ mix(b ^ mix(c + 32'h9e3779b9)));
  endfunction

  function automatic real uniform(int unsigned a, int unsigned b, int unsigned c);
    return real'(hash(a, b, c)) / 4294967296.0;
  endfunction

  // One draw of unit variance for each key, by Box-Muller on two hashes.
  function automatic real gaussian(int unsigned key, int unsigned position);
    real u1;
    real u2;

    u1 = (real'(hash(key, 32'h6a05, position)) + 0.5) / 4294967296.0;
    u2 = uniform(key, 32'h6a06, position);
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  function automatic int round_real(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic real wrap_angle(real value);
    real x;

    x = value;
    while (x > PI) begin
      x -= 2.0 * PI;
    end
    while (x <= -PI) begin
      x += 2.0 * PI;
    end
    return x;
  endfunction

  // PILOT MEMORY IMAGE
  logic [31:0] pilot_image [2][256];

  task automatic make_pilot_images();
    for (int word = 0; word < 256; word++) begin
      pilot_image[0][word] = hash(seed, 32'h5110, word);
      pilot_image[1][word] = (word >= 240) ? hash(seed, 32'h5111, word) : pilot_image[0][word];
    end
  endtask

  // BURSTS ON THE STREAM
  typedef struct {
    int  kind;
    int  onu;
    int  a0;                  // absolute symbol index of the first preamble symbol
    int  lag_code;
    int  pre_len;
    int  corrupt;             // preamble symbols at its end replaced by noise
    int  np_code;
    int  slot;
    int  version;
    int  length;              // payload words of 32 symbols
    int  repeat_every;        // payload stretches that repeat at the lag, 0 for none
    int  repeat_length;
    real freq;                // cycles per symbol
    real phase_x;
    real phase_y;
    real amp;
    int  seed;
    int  predicted_sw;
    int  predicted_sr;
    int  expected_hypothesis; // -1 when the bank around s_r misses the pilots
    int  expected_u;          // first payload symbol that the decision must give
    int  desc;
    bit  payload_required;
    bit  payload_allowed;
    bit  cut_allowed;
    bit  residual_check;
    bit  started;
    bit  ended;
    int  sob_edge;
    int  last_word;
    int  words;
    real h1x_re;              // payload against the sent symbols, per half and polarization
    real h1x_im;
    real h2x_re;
    real h2x_im;
    real h1y_re;
    real h1y_im;
    real h2y_re;
    real h2y_im;
    real c1_sum;
    real c2_sum;
    int  c1_count;
    int  c2_count;
    real magnitude_sum;
    int  magnitude_count;
  } burst_t;

  burst_t bursts[$];
  int     segment_pointer = 0;
  int     stream_next = 0;
  int     invalid_low[$];
  int     invalid_high[$];
  int     lag_code_now = 1;

  function automatic int pilots_of(int code);
    return 128 << code;
  endfunction

  function automatic int pilot_start(int index);
    return bursts[index].a0 + bursts[index].pre_len;
  endfunction

  function automatic int payload_start(int index);
    return pilot_start(index) + pilots_of(bursts[index].np_code) + 192;
  endfunction

  function automatic int segment_end(int index);
    if (bursts[index].kind == SEG_FALSE) begin
      return bursts[index].a0 + bursts[index].pre_len - 1;
    end
    return payload_start(index) + 32 * bursts[index].length - 1;
  endfunction

  function automatic bit beat_invalid(int beat);
    foreach (invalid_low[i]) begin
      if (beat >= invalid_low[i] && beat <= invalid_high[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int minimum_preamble(int code);
    int lag;
    int need;

    lag = 8 << code;
    need = (3 * hypotheses + 1) / 2 + 15;
    if (lag + 32 > need) begin
      need = lag + 32;
    end
    return need;
  endfunction

  function automatic int burst_signs(int index, int rel);
    int lag;
    int pre;
    int k;
    int position;
    logic [31:0] word;

    lag = 8 << bursts[index].lag_code;
    pre = bursts[index].pre_len;
    if (rel < pre) begin
      if (rel >= pre - bursts[index].corrupt) begin
        return hash(bursts[index].seed, 3, rel) & 15;
      end
      return hash(bursts[index].seed, 1, rel % lag) & 15;
    end
    if (bursts[index].kind == SEG_BURST && rel < pre + pilots_of(bursts[index].np_code)) begin
      k = rel - pre;
      word = pilot_image[bursts[index].version][16 * bursts[index].slot + k / 8];
      return (word >> (4 * (k % 8))) & 15;
    end
    position = rel - pre - pilots_of(bursts[index].np_code) - 192;
    if (bursts[index].kind == SEG_BURST && bursts[index].repeat_every > 0 && position >= 0 &&
        position % bursts[index].repeat_every < bursts[index].repeat_length) begin
      return hash(bursts[index].seed, 4, position / bursts[index].repeat_every * 64 + position % lag) & 15;
    end
    return hash(bursts[index].seed, 2, rel) & 15;
  endfunction

  function automatic logic [7:0] to_byte(real value);
    int x;

    x = round_real(value);
    if (x > 127) begin
      x = 127;
    end
    if (x < -128) begin
      x = -128;
    end
    return x[7:0];
  endfunction

  function automatic logic [31:0] burst_symbol(int index, int a);
    int  rel;
    int  signs;
    real cycles;
    real angle_x;
    real angle_y;
    real dxr;
    real dxi;
    real dyr;
    real dyi;
    real amp;
    real sigma;

    rel = a - bursts[index].a0;
    signs = burst_signs(index, rel);
    cycles = bursts[index].freq * real'(rel);
    cycles = cycles - $floor(cycles);
    angle_x = 2.0 * PI * cycles + bursts[index].phase_x;
    angle_y = 2.0 * PI * cycles + bursts[index].phase_y;
    dxr = signs[0] ? -1.0 : 1.0;
    dxi = signs[1] ? -1.0 : 1.0;
    dyr = signs[2] ? -1.0 : 1.0;
    dyi = signs[3] ? -1.0 : 1.0;
    amp = bursts[index].amp;
    sigma = amp * NOISE_PER_AMPLITUDE;
    return {to_byte(amp * (dyr * $sin(angle_y) + dyi * $cos(angle_y)) + sigma * gaussian(bursts[index].seed, 4 * rel + 3)),
            to_byte(amp * (dyr * $cos(angle_y) - dyi * $sin(angle_y)) + sigma * gaussian(bursts[index].seed, 4 * rel + 2)),
            to_byte(amp * (dxr * $sin(angle_x) + dxi * $cos(angle_x)) + sigma * gaussian(bursts[index].seed, 4 * rel + 1)),
            to_byte(amp * (dxr * $cos(angle_x) - dxi * $sin(angle_x)) + sigma * gaussian(bursts[index].seed, 4 * rel))};
  endfunction

  // EQUALIZER DRIVER
  task automatic drive_equalizer(int edge_index);
    logic [255:0] data;
    bit           any;
    int           a;

    data = '0;
    any = 1'b0;
    while (segment_pointer < bursts.size() && segment_end(segment_pointer) < 8 * edge_index) begin
      segment_pointer++;
    end
    for (int lane = 0; lane < 8; lane++) begin
      a = 8 * edge_index + lane;
      for (int i = segment_pointer; i < bursts.size() && i < segment_pointer + 3; i++) begin
        if (a >= bursts[i].a0 && a <= segment_end(i)) begin
          any = 1'b1;
          data[32 * lane +: 32] = burst_symbol(i, a);
        end
      end
    end
    if (any && !beat_invalid(edge_index)) begin
      i_eq_valid <= 1'b1;
      i_eq_data <= data;
    end else begin
      i_eq_valid <= 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        data[32 * lane +: 32] = hash(seed, 32'h1d1e, 8 * edge_index + lane);
      end
      i_eq_data <= data;
    end
  endtask

  // COARSE TIMING OF A BURST
  function automatic logic [31:0] stream_symbol(int a);
    if (beat_invalid(a >>> 3)) begin
      return 32'd0;
    end
    for (int i = bursts.size() - 1; i >= 0; i--) begin
      if (a >= bursts[i].a0 && a <= segment_end(i)) begin
        return burst_symbol(i, a);
      end
    end
    return 32'd0;
  endfunction

  function automatic int truncate4(logic [7:0] value);
    return $signed(value) >>> 4;
  endfunction

  // s_w of the plateau that ends nearest the burst's pilots, or -100000 without one.
  function automatic int predict_sw(int index);
    return find_plateau(bursts[index].a0 - 24, pilot_start(index) + 48, 1'b0);
  endfunction

  // s_w of the first (or last) plateau that ends between two symbols, or -100000 without one.
  function automatic int find_plateau(int first, int last, bit earliest);
    int lag;
    int threshold;
    int rmin;
    int p_re [$];
    int p_im [$];
    int e [$];
    int sum_re;
    int sum_im;
    int sum_e;
    int run;
    int best;
    int magnitude;
    int larger;
    int smaller;
    bit hold;
    logic [31:0] now_symbol;
    logic [31:0] lag_symbol;

    lag = 8 << shadow_dsp_config[1:0];
    threshold = shadow_dsp_config[6:4];
    if (threshold == 0) begin
      threshold = 1;
    end
    rmin = shadow_dsp_config[19:8];
    sum_re = 0;
    sum_im = 0;
    sum_e = 0;
    run = 0;
    best = -100000;
    for (int n = first; n <= last; n++) begin
      int pr;
      int pi;
      int pe;

      now_symbol = stream_symbol(n);
      lag_symbol = stream_symbol(n - lag);
      pr = 0;
      pi = 0;
      pe = 0;
      for (int pol = 0; pol < 2; pol++) begin
        int a;
        int b;
        int c;
        int d;

        a = truncate4(now_symbol[16 * pol +: 8]);
        b = truncate4(now_symbol[16 * pol + 8 +: 8]);
        c = truncate4(lag_symbol[16 * pol +: 8]);
        d = truncate4(lag_symbol[16 * pol + 8 +: 8]);
        pr += a * c + b * d;
        pi += b * c - a * d;
        pe += a * a + b * b;
      end
      p_re.push_back(pr);
      p_im.push_back(pi);
      e.push_back(pe);
      sum_re += pr;
      sum_im += pi;
      sum_e += pe;
      if (p_re.size() > 16) begin
        sum_re -= p_re.pop_front();
        sum_im -= p_im.pop_front();
        sum_e -= e.pop_front();
      end
      larger = (sum_re < 0) ? -sum_re : sum_re;
      smaller = (sum_im < 0) ? -sum_im : sum_im;
      if (smaller > larger) begin
        magnitude = smaller;
        smaller = larger;
        larger = magnitude;
      end
      magnitude = larger + (smaller >>> 2) + (smaller >>> 3);
      hold = (8 * magnitude >= threshold * sum_e) && (sum_e >= rmin) && (n - first >= 15);
      if (hold) begin
        run++;
      end else begin
        if (run >= 16 && !(earliest && best != -100000)) begin
          best = n - (16 - 2 * threshold);
        end
        run = 0;
      end
    end
    return best;
  endfunction

  // PILOT SEARCH AND BANK PREDICTION
  function automatic int quadrant(bit negative_i, bit negative_q);
    return (negative_i ^ negative_q) + 2 * negative_q;
  endfunction

  // s_r of the differential correlation around s_w, from the sign bits of the input.
  function automatic int predict_sr(int index, int sw);
    int          span;
    int          steps_in [2][64];
    int          steps_pilot [2][32];
    int          previous [2];
    int          now [2];
    int          best_metric;
    int          best_lag;
    logic [31:0] sample;
    logic [31:0] word;
    logic [3:0]  signs;

    span = SEARCH_LAST_LAG - SEARCH_FIRST_LAG + SEARCH_STEPS + 1;
    for (int k = 0; k < 32; k++) begin
      word = pilot_image[bursts[index].version][(16 * bursts[index].slot + k / 8) % 256];
      signs = word[4 * (k % 8) +: 4];
      for (int pol = 0; pol < 2; pol++) begin
        now[pol] = quadrant(signs[2 * pol], signs[2 * pol + 1]);
        if (k > 0) begin
          steps_pilot[pol][k] = (now[pol] - previous[pol]) & 3;
        end
        previous[pol] = now[pol];
      end
    end
    for (int i = 0; i < span; i++) begin
      sample = stream_symbol(sw + SEARCH_FIRST_LAG + i);
      for (int pol = 0; pol < 2; pol++) begin
        now[pol] = quadrant(sample[16 * pol + 7], sample[16 * pol + 15]);
        if (i > 0) begin
          steps_in[pol][i] = (now[pol] - previous[pol]) & 3;
        end
        previous[pol] = now[pol];
      end
    end

    best_metric = -1;
    best_lag = 0;
    for (int lag = SEARCH_FIRST_LAG; lag <= SEARCH_LAST_LAG; lag++) begin
      int sum_re;
      int sum_im;
      int metric;

      sum_re = 0;
      sum_im = 0;
      for (int k = 1; k <= SEARCH_STEPS; k++) begin
        for (int pol = 0; pol < 2; pol++) begin
          case ((steps_in[pol][lag - SEARCH_FIRST_LAG + k] - steps_pilot[pol][k]) & 3)
            0: sum_re++;
            1: sum_im++;
            2: sum_re--;
            default: sum_im--;
          endcase
        end
      end
      metric = ((sum_re < 0) ? -sum_re : sum_re) + ((sum_im < 0) ? -sum_im : sum_im);
      if (metric > best_metric) begin
        best_metric = metric;
        best_lag = lag;
      end
    end
    return sw + best_lag;
  endfunction

  // What the design must do with a burst as drawn: s_w, s_r, the hypothesis that holds the
  // pilots and the payload position that follows. A burst whose s_r is not on its pilots is a
  // miss of the design and fails the run.
  function automatic void plan_burst(int index);
    int sw;
    int sr;
    int first;
    int pilots;

    pilots = pilot_start(index);
    sw = predict_sw(index);
    sr = (sw == -100000) ? sw : predict_sr(index, sw);
    first = sr - hypotheses / 2;
    bursts[index].predicted_sw = sw;
    bursts[index].predicted_sr = sr;
    bursts[index].expected_hypothesis = (pilots >= first && pilots < first + hypotheses) ? pilots - first : -1;
    bursts[index].expected_u = ((bursts[index].expected_hypothesis >= 0) ? pilots : sr) +
                               pilots_of(bursts[index].np_code) + 192 + payload_shift;
    if (verbose) begin
      $display("[cycle %0d] burst %0d onu %0d: s_w %0d, s_r %0d against the pilots", cycle, index, bursts[index].onu,
               sw - pilots, sr - pilots);
    end
    if (sw == -100000) begin
      check("pilot_search", 1'b0, $sformatf("burst %0d onu %0d gives no plateau", index, bursts[index].onu));
      return;
    end
    check("pilot_search", sr == pilots,
          $sformatf("burst %0d onu %0d: s_w %0d and s_r %0d symbols from its pilots (search span %0d to %0d)",
                    index, bursts[index].onu, sw - pilots, sr - pilots, SEARCH_FIRST_LAG, SEARCH_LAST_LAG));
  endfunction

  // DESCRIPTORS AND THE MAC
  typedef struct {
    logic [63:0] data;
    int          onu;
    int          burst;
    int          offer_ts;
    int          state;
    int          accept_edge;
    int          status_mask;
    bit          report_required;
    bit          prompt;
    int          reports_at_accept;
    int          np_code;
    logic [63:0] report;
  } desc_t;

  desc_t descs[$];
  int    mac_pointer = 0;
  bit    mac_valid = 1'b0;
  bit    mac_transfer = 1'b0;
  bit    mac_hold = 1'b0;
  bit    mac_hold_after_offer = 1'b0;
  bit    r12_assert_request = 1'b0;
  bit    r12_release_request = 1'b0;
  int    r12_desc = -1;
  int    rpt_ready_mode = 0;
  int    reports_taken = 0;
  int    h_reset_edge = -1;
  int    desc_accepted_total = 0;

  function automatic logic [63:0] descriptor_word(int onu, int start, int tolerance, int slot, int np_code, int length);
    logic [63:0] d;

    d = '0;
    d[7:0] = onu[7:0];
    d[23:8] = start[15:0];
    d[31:24] = tolerance[7:0];
    d[35:32] = slot[3:0];
    d[37:36] = np_code[1:0];
    d[49:38] = length[11:0];
    return d;
  endfunction

  function automatic int add_descriptor_raw(logic [63:0] data, int burst, int offer_ts, int status_mask, bit required);
    desc_t d;

    d.data = data;
    d.onu = data[7:0];
    d.burst = burst;
    d.offer_ts = offer_ts;
    d.state = D_WAIT;
    d.accept_edge = -1;
    d.status_mask = status_mask;
    d.report_required = required;
    d.prompt = 1'b0;
    d.reports_at_accept = 0;
    d.np_code = data[37:36];
    d.report = '0;
    descs.push_back(d);
    return descs.size() - 1;
  endfunction

  function automatic int start_timestamp(int index);
    return frame_index(pilot_start(index)) >>> 4;
  endfunction

  function automatic int add_descriptor(int index, int tolerance, int lead);
    int start;
    int d;

    start = start_timestamp(index);
    d = add_descriptor_raw(descriptor_word(bursts[index].onu, start, tolerance, bursts[index].slot,
                                           bursts[index].np_code, bursts[index].length),
                           index, start - lead, ST_DONE, 1'b1);
    bursts[index].desc = d;
    return d;
  endfunction

  // MAC process: evaluates a transfer before each clk_h edge and changes its drive after it.
  task automatic mac_step();
    int next_ts;

    if (!phase_known) begin
      return;
    end
    if (h_edge_after) begin
      next_ts = timestamp_of_edge(cycle + 1);
      mac_transfer = mac_valid && (o_mac_desc_ready === 1'b1);
      if (mac_transfer) begin
        descs[mac_pointer].accept_edge = cycle + 1;
        descs[mac_pointer].reports_at_accept = reports_taken;
        desc_accepted_total++;
        if (rst_h_n == 1'b0) begin
          descs[mac_pointer].state = D_LOST;
          descs[mac_pointer].report_required = 1'b0;
        end else begin
          descs[mac_pointer].state = D_ACCEPTED;
        end
        if (verbose) begin
          $display("[cycle %0d] descriptor %0d accepted %s at ts %0d", cycle, mac_pointer, hex64(descs[mac_pointer].data), next_ts);
        end
      end
      if ((o_mac_rpt_valid === 1'b1) && (i_mac_rpt_ready === 1'b1)) begin
        take_report(o_mac_rpt_data, cycle + 1);
      end
    end else if (h_edge_before) begin
      next_ts = timestamp_of_edge(cycle + 2);
      if (mac_transfer) begin
        mac_pointer++;
        mac_valid = 1'b0;
        mac_transfer = 1'b0;
      end
      if (r12_release_request) begin
        r12_release_request = 1'b0;
        rst_h_n <= 1'b1;
        mac_hold = 1'b0;
        mac_hold_after_offer = 1'b0;
        // A descriptor taken while the block was in reset is offered again.
        if (r12_desc >= 0 && descs[r12_desc].state == D_LOST && !mac_valid) begin
          descs[r12_desc].state = D_WAIT;
          descs[r12_desc].report_required = 1'b1;
          mac_pointer = r12_desc;
        end
        if (!mac_valid && mac_pointer < descs.size()) begin
          mac_valid = 1'b1;
        end
      end
      if (!mac_valid && mac_pointer < descs.size() && !mac_hold &&
          (descs[mac_pointer].offer_ts <= next_ts || r12_assert_request)) begin
        mac_valid = 1'b1;
        if (r12_assert_request) begin
          r12_assert_request = 1'b0;
          r12_desc = mac_pointer;
          rst_h_n <= 1'b0;
          h_reset_edge = cycle + 1;
          lose_h_descriptors();
        end
        if (mac_hold_after_offer) begin
          mac_hold = 1'b1;
        end
      end
      i_mac_desc_valid <= mac_valid;
      i_mac_desc_data <= mac_valid ? descs[mac_pointer].data : 64'd0;
      case (rpt_ready_mode)
        0: i_mac_rpt_ready <= 1'b1;
        1: i_mac_rpt_ready <= 1'b0;
        default: i_mac_rpt_ready <= (hash(seed, 32'h4ea0, next_ts) & 3) != 0;
      endcase
    end
  endtask

  // Descriptors held by the block when its clk_h logic resets are gone, with their reports.
  task automatic lose_h_descriptors();
    foreach (descs[i]) begin
      if (descs[i].state == D_ACCEPTED) begin
        descs[i].state = D_LOST;
        descs[i].report_required = 1'b0;
        if (descs[i].burst >= 0) begin
          bursts[descs[i].burst].payload_required = 1'b0;
          bursts[descs[i].burst].cut_allowed = 1'b1;
          bursts[descs[i].burst].residual_check = 1'b0;
        end
      end
    end
  endtask

  // REPORTS
  logic [24:0] onu_history [256][$];

  // A reset of clk_h clears every ONU valid bit, so each entry reads as one without a word.
  always @(negedge rst_h_n) begin
    for (int i = 0; i < 256; i++) begin
      onu_history[i].delete();
      onu_history[i].push_back(25'd0);
    end
  end

  task automatic take_report(logic [63:0] report, int edge_index);
    int  onu;
    int  status;
    int  match;
    int  word;
    int  previous;
    bit  previous_ok;
    int  hypothesis;
    int  index;
    bit  found;

    reports_taken++;
    if (case_mode) begin
      case_report(report);
    end
    onu = report[7:0];
    status = report[9:8];
    word = report[33:10];
    previous = report[57:34];
    previous_ok = report[58];
    hypothesis = report[62:59];
    if (verbose) begin
      $display("[cycle %0d] report %s onu %0d status %0d word %0d hyp %0d", cycle, hex64(report), onu, status, word, hypothesis);
    end

    match = -1;
    foreach (descs[i]) begin
      if (match < 0 && descs[i].onu == onu && ((descs[i].status_mask >> status) & 1) != 0) begin
        if (descs[i].state == D_ACCEPTED || (descs[i].state == D_LOST && rst_h_n == 1'b0)) begin
          match = i;
        end
      end
    end
    if (match < 0) begin
      foreach (descs[i]) begin
        if (match < 0 && descs[i].onu == onu && descs[i].state == D_ACCEPTED) begin
          match = i;
        end
      end
      check("report_match", 1'b0, $sformatf("report %s (onu %0d status %0d) matches no outstanding descriptor", hex64(report), onu, status));
      return;
    end
    check("report_match", 1'b1, "");
    descs[match].state = D_REPORTED;
    descs[match].report = report;

    check("report_fields", report[63] == 1'b0, $sformatf("reserved bit set in %s", hex64(report)));
    if (status != 0) begin
      check("report_fields", word == 0 && hypothesis == 0,
            $sformatf("status %0d report %s carries a word or hypothesis", status, hex64(report)));
    end
    if (status == 2) begin
      check("report_fields", previous == 0, $sformatf("error report %s carries a previous word", hex64(report)));
    end
    if (descs[match].prompt) begin
      int late;

      late = (edge_index - descs[match].accept_edge) / 2 - (reports_taken - 1 - descs[match].reports_at_accept);
      check("error_report_prompt", late <= 8, $sformatf("error report came %0d clk_h cycles after its descriptor", late));
    end

    // previous word against what the ONU table can have held
    if (status != 2 && onu_history[onu].size() > 0) begin
      found = 1'b0;
      for (int i = 0; i < onu_history[onu].size(); i++) begin
        if (onu_history[onu][i] == {previous_ok, previous[23:0]}) begin
          found = 1'b1;
        end
        // An entry without a word may be reported as zero.
        if (!previous_ok && !onu_history[onu][i][24] && previous == 0) begin
          found = 1'b1;
        end
      end
      check("report_previous", found, $sformatf("report %s previous %0d ok %0d was never in the ONU table entry", hex64(report), previous, previous_ok));
    end

    if (status == 0) begin
      index = descs[match].burst;
      onu_history[onu].push_back({1'b1, word[23:0]});
      if (index >= 0) begin
        int  expected;
        int  difference;
        int  tolerance;

        expected = round_real(bursts[index].freq * 16777216.0);
        difference = (word - expected) & 24'hffffff;
        if (difference >= 24'h800000) begin
          difference -= 32'h1000000;
        end
        tolerance = frequency_tolerance(bursts[index].np_code);
        if (verbose) begin
          $display("[cycle %0d] word check burst %0d onu %0d offset %0.2f MHz Np %0d pilots at %0d (mod 16 %0d) error %0d hyp %0d",
                   cycle, index, onu, bursts[index].freq * SYMBOL_RATE / 1.0e6, pilots_of(bursts[index].np_code),
                   frame_index(pilot_start(index)), frame_index(pilot_start(index)) % 16, difference, hypothesis);
        end
        check("report_word", difference <= tolerance && difference >= -tolerance,
              $sformatf("onu %0d word %0d, offset %0.1f MHz gives %0d, error %0d over %0d (burst %0d, Np %0d, pilots at %0d, preamble %0d)",
                        onu, word, bursts[index].freq * SYMBOL_RATE / 1.0e6, expected, difference, tolerance, index,
                        pilots_of(bursts[index].np_code), frame_index(pilot_start(index)), bursts[index].pre_len));
        if (hypotheses <= 16) begin
          check("report_fields", hypothesis < hypotheses, $sformatf("hypothesis %0d out of range", hypothesis));
        end
        check("report_hypothesis", hypothesis == (bursts[index].expected_hypothesis & 15),
              $sformatf("onu %0d burst %0d reports hypothesis %0d, its pilots lie in hypothesis %0d around s_r %0d",
                        onu, index, hypothesis, bursts[index].expected_hypothesis, frame_index(bursts[index].predicted_sr)));
      end
    end
  endtask

  // Twice the largest combined error that the reference model saw without noise, in word units.
  function automatic int frequency_tolerance(int np_code);
    real megahertz;

    case (np_code)
      0: megahertz = 2.4;
      1: megahertz = 1.0;
      default: megahertz = 0.4;
    endcase
    return round_real(megahertz * 1.0e6 / SYMBOL_RATE * 16777216.0);
  endfunction

  // FEC MONITOR
  int fec_current = -1;
  int fec_pointer = 0;
  int fec_waive_until = -1;
  int fec_words_total = 0;
  int delay_epoch = 0;
  int latency_min [int];
  int latency_max [int];

  function automatic int field6(logic [5:0] value);
    return $signed(value);
  endfunction

  task automatic check_word(int index, int word_index, logic [767:0] data);
    int  a;
    int  beat;
    int  signs;
    int  position;
    int  half_length;
    int  errors;
    int  zero_bad;
    int  o [4];
    real d [4];
    real zx_re [32];
    real zx_im [32];
    real zy_re [32];
    real zy_im [32];
    bit  zero_expected [32];
    real sx_re;
    real sx_im;
    real sy_re;
    real sy_im;
    real ax;
    real ay;

    sx_re = 0.0;
    sx_im = 0.0;
    sy_re = 0.0;
    sy_im = 0.0;
    zero_bad = 0;
    half_length = 16 * bursts[index].length;
    for (int lane = 0; lane < 32; lane++) begin
      position = 32 * word_index + lane;
      a = bursts[index].expected_u + position;
      beat = a >>> 3;
      for (int f = 0; f < 4; f++) begin
        o[f] = field6(data[24 * lane + 6 * f +: 6]);
      end
      zero_expected[lane] = beat_invalid(beat);
      if (zero_expected[lane]) begin
        if (o[0] != 0 || o[1] != 0 || o[2] != 0 || o[3] != 0) begin
          zero_bad++;
        end
      end else begin
        signs = burst_signs(index, a - bursts[index].a0);
        for (int f = 0; f < 4; f++) begin
          d[f] = signs[f] ? -1.0 : 1.0;
        end
        zx_re[lane] = o[0] * d[0] + o[1] * d[1];
        zx_im[lane] = o[1] * d[0] - o[0] * d[1];
        zy_re[lane] = o[2] * d[2] + o[3] * d[3];
        zy_im[lane] = o[3] * d[2] - o[2] * d[3];
        sx_re += zx_re[lane];
        sx_im += zx_im[lane];
        sy_re += zy_re[lane];
        sy_im += zy_im[lane];
        if (position < half_length) begin
          bursts[index].h1x_re += zx_re[lane];
          bursts[index].h1x_im += zx_im[lane];
          bursts[index].h1y_re += zy_re[lane];
          bursts[index].h1y_im += zy_im[lane];
          bursts[index].c1_sum += position;
          bursts[index].c1_count++;
        end else begin
          bursts[index].h2x_re += zx_re[lane];
          bursts[index].h2x_im += zx_im[lane];
          bursts[index].h2y_re += zy_re[lane];
          bursts[index].h2y_im += zy_im[lane];
          bursts[index].c2_sum += position;
          bursts[index].c2_count++;
        end
        bursts[index].magnitude_sum += $sqrt(real'(o[0] * o[0] + o[1] * o[1])) + $sqrt(real'(o[2] * o[2] + o[3] * o[3]));
        bursts[index].magnitude_count += 2;
      end
    end
    check("fec_zero_symbols", zero_bad == 0,
          $sformatf("onu %0d word %0d has %0d nonzero symbols where the input was not valid", bursts[index].onu, word_index, zero_bad));

    // decisions against the word's own phase
    errors = 0;
    ax = $atan2(sx_im, sx_re);
    ay = $atan2(sy_im, sy_re);
    for (int lane = 0; lane < 32; lane++) begin
      if (!zero_expected[lane]) begin
        real ex;
        real ey;

        ex = wrap_angle($atan2(zx_im[lane], zx_re[lane]) - ax);
        ey = wrap_angle($atan2(zy_im[lane], zy_re[lane]) - ay);
        if (ex >= PI / 4.0 || ex <= -PI / 4.0 || (zx_re[lane] == 0.0 && zx_im[lane] == 0.0)) begin
          errors++;
        end
        if (ey >= PI / 4.0 || ey <= -PI / 4.0 || (zy_re[lane] == 0.0 && zy_im[lane] == 0.0)) begin
          errors++;
        end
      end
    end
    check("fec_symbols", errors == 0,
          $sformatf("onu %0d word %0d of %0d has %0d symbol decision errors", bursts[index].onu, word_index, bursts[index].length, errors));
  endtask

  // A payload can only leave its delay after it entered, give or take the pipeline.
  function automatic bit plausible_delay(int index, int edge_index);
    int latency;

    latency = edge_index - (bursts[index].expected_u >>> 3);
    if (latency_min.exists(delay_epoch)) begin
      return latency >= latency_max[delay_epoch] - 8 && latency <= latency_min[delay_epoch] + 8;
    end
    latency -= shadow_delay_symbols() >>> 3;
    return latency >= 0 && latency <= 200;
  endfunction

  task automatic fec_step();
    int  edge_index;
    int  onu;
    int  j;
    int  first_beat;
    int  latency;
    bit  waived;

    if (!q_edge_after || o_fec_valid !== 1'b1) begin
      return;
    end
    edge_index = cycle + 1;
    onu = o_fec_onu;
    fec_words_total++;
    waived = edge_index <= fec_waive_until;

    if (o_fec_sob === 1'b1) begin
      if (fec_current >= 0 && !bursts[fec_current].ended) begin
        check("fec_framing", bursts[fec_current].cut_allowed || waived,
              $sformatf("sob for onu %0d inside the payload of onu %0d", onu, bursts[fec_current].onu));
        bursts[fec_current].ended = 1'b1;
      end
      fec_current = -1;
      while (fec_pointer < bursts.size() && fec_current < 0) begin
        if (bursts[fec_pointer].payload_allowed && bursts[fec_pointer].onu == onu && !bursts[fec_pointer].started &&
            plausible_delay(fec_pointer, edge_index)) begin
          fec_current = fec_pointer;
        end else if (bursts[fec_pointer].payload_required) begin
          check("fec_payload_order", 1'b0,
                $sformatf("payload of onu %0d came where the payload of onu %0d was due", onu, bursts[fec_pointer].onu));
          fec_pointer++;
        end else begin
          fec_pointer++;
        end
      end
      if (fec_current < 0) begin
        check("fec_payload_order", 1'b0, $sformatf("payload of onu %0d matches no burst", onu));
        return;
      end
      check("fec_payload_order", 1'b1, "");
      fec_pointer = fec_current + 1;
      bursts[fec_current].started = 1'b1;
      bursts[fec_current].sob_edge = edge_index;
      bursts[fec_current].last_word = -1;
      j = 0;
    end else begin
      if (fec_current < 0 || bursts[fec_current].ended) begin
        check("fec_framing", 1'b0, $sformatf("word for onu %0d outside a payload", onu));
        return;
      end
      if (((edge_index - bursts[fec_current].sob_edge) % 4) != 0) begin
        check("fec_framing", 1'b0, "payload word off the clk_q grid of its first word");
        return;
      end
      j = (edge_index - bursts[fec_current].sob_edge) / 4;
      check("fec_framing", j == bursts[fec_current].last_word + 1 || (waived && bursts[fec_current].cut_allowed),
            $sformatf("onu %0d word %0d follows word %0d", onu, j, bursts[fec_current].last_word));
      if (j != bursts[fec_current].last_word + 1) begin
        bursts[fec_current].cut_allowed = 1'b1;
      end
    end

    check("fec_onu", onu == bursts[fec_current].onu, $sformatf("word carries onu %0d, payload is onu %0d", onu, bursts[fec_current].onu));
    if (j >= bursts[fec_current].length) begin
      check("fec_framing", 1'b0, $sformatf("onu %0d payload longer than %0d words", onu, bursts[fec_current].length));
      bursts[fec_current].ended = 1'b1;
      return;
    end
    check("fec_framing", (o_fec_eob === 1'b1) == (j == bursts[fec_current].length - 1),
          $sformatf("eob %b on word %0d of %0d", o_fec_eob, j, bursts[fec_current].length));
    bursts[fec_current].last_word = j;
    bursts[fec_current].words++;
    check_word(fec_current, j, o_fec_data);

    first_beat = (bursts[fec_current].expected_u + 32 * j) >>> 3;
    latency = edge_index - first_beat;
    if (!latency_min.exists(delay_epoch)) begin
      latency_min[delay_epoch] = latency;
      latency_max[delay_epoch] = latency;
    end
    if (latency < latency_min[delay_epoch]) begin
      latency_min[delay_epoch] = latency;
    end
    if (latency > latency_max[delay_epoch]) begin
      latency_max[delay_epoch] = latency;
    end
    check("fec_delay", latency_max[delay_epoch] - latency_min[delay_epoch] <= 4,
          $sformatf("payload delay spread %0d to %0d clk_dsp cycles", latency_min[delay_epoch], latency_max[delay_epoch]));

    if (o_fec_eob === 1'b1) begin
      bursts[fec_current].ended = 1'b1;
    end
  endtask

  // RESET BOOKKEEPING
  int dsp_change_ring = 0;
  int h_change_ring = 0;
  int q_change_ring = 0;
  int ring_change_ring = 0;
  int dsp_change_cycle = 0;
  int h_change_cycle = 0;
  int q_change_cycle = 0;
  bit last_dsp = 1'b0;
  bit last_h = 1'b0;
  bit last_q = 1'b0;
  bit last_ring = 1'b0;
  int idle_h_from = -1;
  int idle_h_to = -1;
  int idle_q_from = -1;
  int idle_q_to = -1;
  int ring_idle_from = -1;
  int ring_idle_to = -1;
  bit reset_acted = 1'b0;

  task automatic note_reset_change();
    if (verbose) begin
      $display("[cycle %0d] resets dsp %b h %b q %b ring %b", cycle, rst_dsp_n, rst_h_n, rst_q_n, rst_ring_n);
    end
    if (rst_dsp_n !== last_dsp) begin
      dsp_change_cycle = cycle;
      dsp_change_ring = ring_cycle;
      last_dsp = rst_dsp_n;
    end
    if (rst_h_n !== last_h) begin
      h_change_cycle = cycle;
      h_change_ring = ring_cycle;
      last_h = rst_h_n;
    end
    if (rst_q_n !== last_q) begin
      q_change_cycle = cycle;
      q_change_ring = ring_cycle;
      last_q = rst_q_n;
    end
    if (rst_ring_n !== last_ring) begin
      ring_change_ring = ring_cycle;
      last_ring = rst_ring_n;
    end
  endtask

  always @(rst_dsp_n or rst_h_n or rst_q_n or rst_ring_n) begin
    note_reset_change();
  end

  // 0 running, 1 in reset, 2 changing, as the ring node can see it at a given ring cycle
  function automatic int domain_state(int domain, int at_cycle);
    bit level;
    int since;

    level = (domain == 0) ? last_dsp : last_h;
    since = (domain == 0) ? dsp_change_ring : h_change_ring;
    if (at_cycle - since < ALLOW_RING) begin
      return 2;
    end
    // Whether clk_h logic counts as in reset before the first strobe is left open.
    if (domain == 1 && !phase_known) begin
      return 2;
    end
    return level ? 0 : 1;
  endfunction

  task automatic idle_step();
    mac_reset_window <= !last_h || cycle - h_change_cycle <= ALLOW_H;
    fec_reset_window <= !last_q || !last_dsp || cycle - q_change_cycle <= ALLOW_Q || cycle - dsp_change_cycle <= ALLOW_Q;
    if (!reset_acted) begin
      return;
    end
    if (!phase_known) begin
      check("idle_before_strobe", o_mac_desc_ready === 1'b0 && o_mac_rpt_valid === 1'b0 && o_fec_valid === 1'b0,
            $sformatf("ready %b report valid %b fec valid %b before the strobe", o_mac_desc_ready, o_mac_rpt_valid, o_fec_valid));
    end
    if (cycle >= idle_h_from && cycle < idle_h_to) begin
      check("idle_in_reset", o_mac_desc_ready === 1'b0 && o_mac_rpt_valid === 1'b0,
            $sformatf("ready %b report valid %b while clk_h is in reset", o_mac_desc_ready, o_mac_rpt_valid));
    end
    if (cycle >= idle_q_from && cycle < idle_q_to) begin
      check("idle_in_reset", o_fec_valid === 1'b0, "o_fec_valid high while clk_q is in reset");
    end
  endtask

  always @(negedge clk_ring) begin
    if (ring_cycle >= ring_idle_from && ring_cycle < ring_idle_to) begin
      check("idle_in_reset", o_ring_frame === 1'b0 && o_ring_data === 8'd0,
            $sformatf("ring output %b/%h while the node is in reset", o_ring_frame, o_ring_data));
    end
  end

  // MAIN CLK_DSP PROCESS
  always @(negedge clk_dsp) begin
    if (strobe_stage == 1) begin
      i_eq_sync <= 1'b0;
      strobe_stage = 0;
      if (strobe_obey) begin
        strobe_edge <= cycle;
        phase_known <= 1'b1;
        mac_valid = 1'b0;
        mac_transfer = 1'b0;
      end
    end else if (strobe_request && (strobe_offset < 0 || (((cycle + 1 - strobe_edge) % 4) + 4) % 4 == strobe_offset)) begin
      strobe_request = 1'b0;
      i_eq_sync <= 1'b1;
      strobe_stage = 1;
    end
    if (case_start_request) begin
      case_start_request = 1'b0;
      case_first_edge = cycle + 1;
    end
    if (!finished) begin
      idle_step();
      if (case_mode) begin
        case_fec_step();
      end else begin
        fec_step();
      end
      mac_step();
      if (case_mode) begin
        drive_case(cycle + 1);
      end else begin
        drive_equalizer(cycle + 1);
      end
      watch_port_checks();
      if (cycle > watchdog_cycles) begin
        finished = 1'b1;
        $display("[cycle %0d] watchdog: test %s did not finish", cycle, test_name);
        report_missing();
        check_fail["watchdog"] = 1;
        summary();
        $finish;
      end
    end
  end

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_dsp = ~clk_dsp;
    end
  end

  // The ring clock starts off the clk_dsp grid and stays asynchronous to it.
  initial begin
    #(1.37);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // RING MASTER
  localparam int RING_FRAME = 0;
  localparam int RING_ACCESS = 1;
  localparam int RING_READ = 2;

  typedef struct {
    int          kind;
    logic [7:0]  hop;
    logic [15:0] address;
    logic [7:0]  command;
    logic [31:0] wdata;
    int          expectation;
    int          bytes;                     // bytes sent before the next frame may start
  } ring_request_t;

  ring_request_t ring_requests[$];
  int            ring_issued = 0;
  int            ring_completed = 0;
  logic [7:0]    ring_result_status;
  logic [31:0]   ring_result_data;
  bit            ring_result_seen;
  bit            ring_result_ok;
  int            ring_busy_until = -1000;
  bit            ring_lenient = 1'b0;
  bit            ring_release_with_frame = 1'b0;
  bit            ring_reset_h_in_frame = 1'b0;
  bit            ring_reset_after_frame = 1'b0;

  function automatic int address_domain(logic [15:0] address);
    logic [15:0] a;

    a = {address[15:2], 2'b00};
    if (a <= 16'h000c || (a >= 16'h0400 && a <= 16'h07fc)) begin
      return 0;
    end
    if ((a >= 16'h1000 && a <= 16'h1008) || (a >= 16'h1400 && a <= 16'h17fc)) begin
      return 1;
    end
    return -1;
  endfunction

  function automatic int ring_expectation(logic [15:0] address, int command_cycle);
    int domain;
    int state;

    domain = address_domain(address);
    if (domain < 0) begin
      return EXPECT_REFUSE;
    end
    if (rst_ring_n !== 1'b1 || command_cycle - ring_change_ring < ALLOW_RING + 8) begin
      return EXPECT_EITHER;
    end
    state = domain_state(domain, command_cycle);
    if (state == 1) begin
      return EXPECT_REFUSE;
    end
    if (state == 2 || command_cycle <= ring_busy_until) begin
      return EXPECT_EITHER;
    end
    return EXPECT_ACCEPT;
  endfunction

  // The only process that drives the ring input.
  initial begin
    ring_request_t request;
    logic [7:0]    bytes [8];
    logic [7:0]    response [8];
    logic [7:0]    status;
    logic [31:0]   rdata;
    bit            seen;
    bit            accepted;
    int            command_cycle;
    int            expect_now;
    int            attempts;
    int            frames;
    int            phase;

    forever begin
      wait (ring_requests.size() > 0);
      request = ring_requests.pop_front();
      accepted = 1'b0;
      attempts = 0;
      ring_result_ok = 1'b0;
      phase = 0;
      frames = 0;

      // write or read frames until accepted or finally refused, then the fetch of a read
      forever begin
        if (phase == 1) begin
          while (ring_cycle + 3 <= ring_busy_until) begin
            @(negedge clk_ring);
          end
          bytes[0] = 8'd0;
          bytes[1] = 8'd0;
          bytes[2] = 8'd0;
          bytes[3] = 8'h03;
          bytes[4] = 8'd0;
          bytes[5] = 8'd0;
          bytes[6] = 8'd0;
          bytes[7] = 8'd0;
        end else begin
          bytes[0] = request.hop;
          bytes[1] = request.address[15:8];
          bytes[2] = request.address[7:0];
          bytes[3] = request.command;
          bytes[4] = request.wdata[7:0];
          bytes[5] = request.wdata[15:8];
          bytes[6] = request.wdata[23:16];
          bytes[7] = request.wdata[31:24];
        end
        seen = 1'b0;
        for (int i = 0; i <= 8; i++) begin
          @(negedge clk_ring);
          if (i >= 1) begin
            response[i - 1] = o_ring_data;
            if (i == 1) begin
              seen = (o_ring_frame === 1'b1);
            end
          end
          if (i == 0 && ring_release_with_frame) begin
            ring_release_with_frame = 1'b0;
            rst_ring_n = 1'b1;
          end
          if (i == 4 && ring_reset_h_in_frame && phase == 0) begin
            ring_reset_h_in_frame = 1'b0;
            rst_h_n = 1'b0;
          end
          if (request.bytes < 8 && i == request.bytes) begin
            break;
          end
          if (i < 8) begin
            i_ring_frame <= (i == 0);
            i_ring_data <= bytes[i];
          end else begin
            i_ring_frame <= 1'b0;
            i_ring_data <= 8'd0;
          end
          if (i == 3) begin
            command_cycle = ring_cycle + 1;
          end
        end
        if (ring_reset_after_frame) begin
          ring_reset_after_frame = 1'b0;
          @(negedge clk_ring);
          rst_ring_n = 1'b0;
          ring_check_enable = 1'b0;
          ring_idle_from = ring_cycle + 3;
          ring_idle_to = 1 << 30;
        end
        frames++;
        status = response[3];
        rdata = {response[7], response[6], response[5], response[4]};

        if (request.kind == RING_FRAME || ring_lenient) begin
          break;
        end
        if (phase == 1) begin
          check("ring_status", seen && status[3:0] == 4'h3 && status[5:4] == 2'b00 && !(status[6] && status[7]),
                $sformatf("fetch status %h", status));
          check("ring_bound", status[6] || status[7],
                $sformatf("read of %h gave no result %0d ring cycles after its frame", request.address,
                          command_cycle - ring_busy_until + RING_BOUND + 4));
          ring_result_ok = status[6];
          break;
        end

        attempts++;
        expect_now = (request.expectation >= 0) ? request.expectation : ring_expectation(request.address, command_cycle);
        check("ring_status", seen && status[3:0] == request.command[3:0] && status[7:6] == 2'b00 && (status[4] ^ status[5]),
              $sformatf("address %h command %0d status %h (frame seen %b)", request.address, request.command, status, seen));
        if (status[4]) begin
          accepted = 1'b1;
          ring_busy_until = command_cycle + 4 + RING_BOUND;
          check("ring_outcome", expect_now != EXPECT_REFUSE,
                $sformatf("address %h command %0d accepted while it should be refused", request.address, request.command));
          if (request.kind == RING_READ) begin
            phase = 1;
            continue;
          end
          break;
        end
        if (expect_now == EXPECT_ACCEPT) begin
          check("ring_bound", 1'b0, $sformatf("address %h command %0d refused %0d ring cycles after the last access began",
                                              request.address, request.command, command_cycle - ring_busy_until + RING_BOUND + 4));
          break;
        end
        if (expect_now == EXPECT_REFUSE) begin
          check("ring_outcome", 1'b1, "");
          break;
        end
        if (command_cycle > ring_busy_until || attempts > 8) begin
          break;
        end
      end

      if (accepted && request.command == 8'h01) begin
        note_write(request.address, request.wdata);
      end
      ring_result_status = status;
      ring_result_data = rdata;
      ring_result_seen = seen;
      if (request.kind == RING_ACCESS) begin
        ring_result_ok = accepted;
      end
      ring_completed++;
    end
  end

  // Queues a frame for the ring process and returns its ticket without waiting.
  function automatic int ring_post(int kind, logic [7:0] hop, logic [15:0] address, logic [7:0] command,
                                   logic [31:0] wdata, int expectation, int bytes);
    ring_request_t request;

    request.kind = kind;
    request.hop = hop;
    request.address = address;
    request.command = command;
    request.wdata = wdata;
    request.expectation = expectation;
    request.bytes = bytes;
    ring_requests.push_back(request);
    ring_issued++;
    return ring_issued;
  endfunction

  task automatic ring_call(int kind, logic [7:0] hop, logic [15:0] address, logic [7:0] command,
                           logic [31:0] wdata, int expectation);
    int ticket;

    ticket = ring_post(kind, hop, address, command, wdata, expectation, 8);
    wait (ring_completed >= ticket);
  endtask

  task automatic ring_frame(input logic [7:0] hop, input logic [15:0] address, input logic [7:0] command,
                            input logic [31:0] wdata, output logic [7:0] status, output logic [31:0] rdata,
                            output bit seen);
    ring_call(RING_FRAME, hop, address, command, wdata, -1);
    status = ring_result_status;
    rdata = ring_result_data;
    seen = ring_result_seen;
  endtask

  task automatic ring_access(input logic [15:0] address, input logic [7:0] command, input logic [31:0] wdata,
                             input int expectation, output bit accepted);
    ring_call(RING_ACCESS, 8'd0, address, command, wdata, expectation);
    accepted = ring_result_ok;
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data, int expectation = -1);
    ring_call(RING_ACCESS, 8'd0, address, 8'h01, data, expectation);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data, output bit ok, input int expectation = -1);
    ring_call(RING_READ, 8'd0, address, 8'h02, 32'd0, expectation);
    ok = ring_result_ok;
    data = ring_result_data;
  endtask

  // A write frame cut after its fifth byte by the next frame, a read of the same register.
  task automatic ring_cut_write(logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata, output bit ok);
    void'(ring_post(RING_FRAME, 8'd0, address, 8'h01, wdata, -1, 5));
    ring_read(address, rdata, ok);
  endtask

  task automatic ring_pass_frame(logic [7:0] hop);
    ring_call(RING_FRAME, hop, 16'h0000, 8'h01, hash(seed, 32'hface, ring_issued), -1);
    check("ring_pass", ring_result_seen, $sformatf("frame with hop %0d not forwarded", hop));
  endtask

  task automatic note_write(logic [15:0] address, logic [31:0] data);
    logic [15:0] a;

    a = {address[15:2], 2'b00};
    case (a)
      16'h0000: shadow_dsp_config = data & 32'h000f_ff73;
      16'h0004: shadow_delay = data & 32'h1ff;
      16'h1000: shadow_h_config = data & 32'hf;
      default: begin
        if (a >= 16'h1400 && a <= 16'h17fc) begin
          onu_history[(a - 16'h1400) >> 2].delete();
          onu_history[(a - 16'h1400) >> 2].push_back(data[24:0]);
        end
      end
    endcase
  endtask

  task automatic expect_register(string name, logic [15:0] address, logic [31:0] mask, logic [31:0] value,
                                 int expectation = -1);
    logic [31:0] data;
    bit          ok;

    ring_read(address, data, ok, expectation);
    if (expectation == EXPECT_REFUSE) begin
      check(name, !ok, $sformatf("register %h was read while it should be refused", address));
      return;
    end
    check(name, ok && ((data & mask) == (value & mask)),
          $sformatf("register %h reads %h (completed %b), expected %h under mask %h", address, data, ok, value, mask));
  endtask

  task automatic reset_shadow_dsp();
    shadow_dsp_config = 32'h0000_4051;
    shadow_delay = 32'd80;
    lag_code_now = 1;
  endtask

  // SET-UP OVER THE RING
  task automatic load_pilots(int version, int first, int count);
    for (int word = first; word < first + count; word++) begin
      ring_write(16'h0400 + 4 * word, pilot_image[version][word]);
    end
  endtask

  task automatic use_onus(int onu0, int onu1, int onu2, int onu3);
    onus_in_use.delete();
    onus_in_use.push_back(onu0);
    onus_in_use.push_back(onu1);
    onus_in_use.push_back(onu2);
    onus_in_use.push_back(onu3);
    foreach (onus_in_use[i]) begin
      logic [24:0] entry;

      entry = {1'b0, hash(seed, 32'h0e0e, onus_in_use[i]) & 24'hffffff};
      if (i % 2 == 1) begin
        entry[24] = 1'b1;
      end
      ring_write(16'h1400 + 4 * onus_in_use[i], {7'd0, entry});
    end
  endtask

  // STREAM SCHEDULING

  function automatic int new_burst(int gap, int onu, int np_code, int length, real freq_mhz, int pre_extra);
    burst_t b;
    int     now;

    now = 8 * (cycle + 4);
    if (stream_next < now) begin
      stream_next = now;
    end
    b.kind = SEG_BURST;
    b.onu = onu;
    b.a0 = stream_next + gap;
    b.lag_code = lag_code_now;
    b.pre_len = minimum_preamble(lag_code_now);
    b.pre_len = ((b.pre_len + (8 << lag_code_now) - 1) / (8 << lag_code_now)) * (8 << lag_code_now) + (8 << lag_code_now) + pre_extra;
    b.corrupt = 0;
    b.np_code = np_code;
    b.slot = 0;
    b.version = 0;
    b.length = length;
    b.repeat_every = 0;
    b.repeat_length = 0;
    b.freq = freq_mhz * 1.0e6 / SYMBOL_RATE;
    b.seed = hash(seed, 32'hb0b0, bursts.size());
    b.phase_x = 2.0 * PI * uniform(b.seed, 7, 1);
    b.phase_y = 2.0 * PI * uniform(b.seed, 7, 2);
    b.amp = 40.0;
    b.desc = -1;
    b.predicted_sw = 0;
    b.predicted_sr = 0;
    b.expected_hypothesis = -1;
    b.expected_u = 0;
    b.payload_required = 1'b0;
    b.payload_allowed = 1'b0;
    b.cut_allowed = 1'b0;
    b.residual_check = 1'b0;
    b.started = 1'b0;
    b.ended = 1'b0;
    b.sob_edge = -1;
    b.last_word = -1;
    b.words = 0;
    b.h1x_re = 0.0;
    b.h1x_im = 0.0;
    b.h2x_re = 0.0;
    b.h2x_im = 0.0;
    b.h1y_re = 0.0;
    b.h1y_im = 0.0;
    b.h2y_re = 0.0;
    b.h2y_im = 0.0;
    b.c1_sum = 0.0;
    b.c2_sum = 0.0;
    b.c1_count = 0;
    b.c2_count = 0;
    b.magnitude_sum = 0.0;
    b.magnitude_count = 0;
    bursts.push_back(b);
    bursts[bursts.size() - 1].expected_u = payload_start(bursts.size() - 1) + payload_shift;
    stream_next = segment_end(bursts.size() - 1) + 1;
    return bursts.size() - 1;
  endfunction

  // A burst with its descriptor, expected to complete with its payload.
  function automatic int add_burst(int gap, int onu, int np_code, int length, real freq_mhz, int pre_extra = 0, int lead = 48);
    int index;
    int d;

    index = new_burst(gap, onu, np_code, length, freq_mhz, pre_extra);
    bursts[index].payload_required = 1'b1;
    bursts[index].payload_allowed = 1'b1;
    bursts[index].residual_check = 1'b1;
    plan_burst(index);
    d = add_descriptor(index, 4, lead);
    return index;
  endfunction

  function automatic int add_false_plateau(int gap, int length);
    int index;

    index = new_burst(gap, 0, 0, 0, 40.0, 0);
    bursts[index].kind = SEG_FALSE;
    bursts[index].pre_len = length;
    stream_next = segment_end(index) + 1;
    return index;
  endfunction

  // Bursts whose life overlaps a window of a reset lose their guarantees.
  task automatic relax_bursts(int first_edge, int last_edge, int status_mask, bit lose_report);
    int life_end;

    foreach (bursts[i]) begin
      life_end = (segment_end(i) >>> 3) + (shadow_delay_symbols() >>> 3) + 160;
      if (bursts[i].kind == SEG_BURST && (bursts[i].a0 >>> 3) <= last_edge && life_end >= first_edge) begin
        bursts[i].payload_required = 1'b0;
        bursts[i].cut_allowed = 1'b1;
        bursts[i].residual_check = 1'b0;
        if (bursts[i].desc >= 0) begin
          descs[bursts[i].desc].status_mask = status_mask;
          if (lose_report) begin
            descs[bursts[i].desc].report_required = 1'b0;
          end
        end
      end
    end
  endtask

  function automatic int shadow_delay_symbols();
    int words;

    words = shadow_delay[8:0];
    if (words < 80) begin
      words = 80;
    end
    if (words > 256) begin
      words = 256;
    end
    return 16 * words;
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk_dsp);
    end
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) begin
      @(negedge clk_ring);
    end
  endtask

  function automatic bit all_done();
    foreach (bursts[i]) begin
      if (bursts[i].payload_required && !bursts[i].ended) begin
        return 1'b0;
      end
    end
    foreach (descs[i]) begin
      if (descs[i].report_required && descs[i].state != D_REPORTED) begin
        return 1'b0;
      end
    end
    if (mac_pointer < descs.size()) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain(int idle_after = 200);
    while (!all_done()) begin
      @(negedge clk_dsp);
    end
    wait_cycles(idle_after);
  endtask

  task automatic report_missing();
    foreach (bursts[i]) begin
      if (bursts[i].payload_required && !bursts[i].ended) begin
        $display("  missing payload: burst %0d onu %0d, %0d of %0d words seen", i, bursts[i].onu, bursts[i].words, bursts[i].length);
      end
    end
    foreach (descs[i]) begin
      if (descs[i].report_required && descs[i].state != D_REPORTED) begin
        $display("  missing report: descriptor %0d %s state %0d", i, hex64(descs[i].data), descs[i].state);
      end
    end
    if (mac_pointer < descs.size()) begin
      $display("  descriptor %0d of %0d not yet taken by the block", mac_pointer, descs.size());
    end
  endtask

  // CLOSING CHECKS ON EVERY BURST AND DESCRIPTOR
  task automatic close_checks();
    foreach (descs[i]) begin
      if (descs[i].report_required) begin
        check("report_count", descs[i].state == D_REPORTED, $sformatf("descriptor %0d %s has no report", i, hex64(descs[i].data)));
      end
    end
    foreach (bursts[i]) begin
      if (bursts[i].payload_required) begin
        check("payload_complete", bursts[i].ended && bursts[i].words == bursts[i].length,
              $sformatf("burst %0d onu %0d left %0d of %0d words", i, bursts[i].onu, bursts[i].words, bursts[i].length));
      end else if (bursts[i].started && !bursts[i].cut_allowed) begin
        check("payload_complete", bursts[i].ended && bursts[i].words == bursts[i].length,
              $sformatf("burst %0d onu %0d left %0d of %0d words", i, bursts[i].onu, bursts[i].words, bursts[i].length));
      end
      if (bursts[i].kind == SEG_BURST && !bursts[i].payload_allowed) begin
        check("no_extra_payload", !bursts[i].started, $sformatf("burst %0d without a descriptor left a payload", i));
      end
      if (bursts[i].residual_check && bursts[i].ended && bursts[i].words == bursts[i].length) begin
        residual_check(i);
      end
    end
    foreach (latency_min[epoch]) begin
      check("fec_delay", latency_max[epoch] - latency_min[epoch] <= 4,
            $sformatf("payload delay spread %0d to %0d", latency_min[epoch], latency_max[epoch]));
    end
  endtask

  // The payload must turn at the rate left over by the word in its report, and keep its level.
  task automatic residual_check(int index);
    int  d;
    int  word;
    real residual;
    real distance;
    real measured;
    real expected;
    real level;

    d = bursts[index].desc;
    if (d < 0 || descs[d].state != D_REPORTED || descs[d].report[9:8] != 2'd0) begin
      return;
    end
    word = descs[d].report[33:10];
    if (word >= 24'h800000) begin
      word -= 32'h1000000;
    end
    residual = bursts[index].freq - real'(word) / 16777216.0;
    if (bursts[index].c1_count > 0 && bursts[index].c2_count > 0) begin
      distance = bursts[index].c2_sum / bursts[index].c2_count - bursts[index].c1_sum / bursts[index].c1_count;
      expected = 2.0 * PI * residual * distance;
      measured = $atan2(bursts[index].h2x_im * bursts[index].h1x_re - bursts[index].h2x_re * bursts[index].h1x_im,
                        bursts[index].h2x_re * bursts[index].h1x_re + bursts[index].h2x_im * bursts[index].h1x_im);
      check("payload_residual", wrap_angle(measured - expected) < 0.1 && wrap_angle(measured - expected) > -0.1,
            $sformatf("onu %0d X turns %f rad across its payload, its word leaves %f", bursts[index].onu, measured, expected));
      measured = $atan2(bursts[index].h2y_im * bursts[index].h1y_re - bursts[index].h2y_re * bursts[index].h1y_im,
                        bursts[index].h2y_re * bursts[index].h1y_re + bursts[index].h2y_im * bursts[index].h1y_im);
      check("payload_residual", wrap_angle(measured - expected) < 0.1 && wrap_angle(measured - expected) > -0.1,
            $sformatf("onu %0d Y turns %f rad across its payload, its word leaves %f", bursts[index].onu, measured, expected));
    end
    if (bursts[index].magnitude_count > 0) begin
      level = bursts[index].magnitude_sum / bursts[index].magnitude_count / (bursts[index].amp * $sqrt(2.0) * 255.0 / 1024.0);
      check("payload_level", level > 0.85 && level < 1.15, $sformatf("onu %0d payload level %f of the expected", bursts[index].onu, level));
    end
  endtask


  function automatic bit case_file_exists(string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // CASE REPLAY
  // Reads every file of one case; a missing file fails the run.
  task automatic load_case(string name, output bit ok);
    string base;

    base = {case_directory, "/", name};
    ok = 1'b1;
    foreach (case_config[i]) begin
      case_config[i] = 32'd0;
    end
    if (!case_file_exists({base, "_input.hex"}) || !case_file_exists({base, "_pilots.hex"}) ||
        !case_file_exists({base, "_descriptors.hex"}) || !case_file_exists({base, "_fec.hex"}) ||
        !case_file_exists({base, "_reports.hex"}) || !case_file_exists({base, "_config.hex"}) ||
        !case_file_exists({base, "_payload.hex"})) begin
      check("case_files", 1'b0, $sformatf("case %s is missing a file under %s", name, case_directory));
      ok = 1'b0;
      return;
    end
    $readmemh({base, "_config.hex"}, case_config);
    case_lines = case_config[4];
    case_fec_count = case_config[6];
    case_rpt_count = case_config[7];
    if (case_lines > CASE_LINES || case_fec_count > CASE_WORDS || case_config[5] > 256 || case_rpt_count > 256) begin
      check("case_files", 1'b0, $sformatf("case %s is larger than the bench holds", name));
      ok = 1'b0;
      return;
    end
    $readmemh({base, "_input.hex"}, case_input, 0, case_lines - 1);
    $readmemh({base, "_pilots.hex"}, case_pilot);
    if (case_config[5] > 0) begin
      $readmemh({base, "_descriptors.hex"}, case_desc, 0, case_config[5] - 1);
    end
    if (case_fec_count > 0) begin
      $readmemh({base, "_fec.hex"}, case_fec, 0, case_fec_count - 1);
    end
    if (case_rpt_count > 0) begin
      $readmemh({base, "_reports.hex"}, case_rpt, 0, case_rpt_count - 1);
    end
    if (case_config[13] != case_fec_count) begin
      check("case_files", 1'b0, $sformatf("case %s has %0d payload lines for %0d FEC words", name, case_config[13], case_fec_count));
      ok = 1'b0;
      return;
    end
    if (case_fec_count > 0) begin
      $readmemh({base, "_payload.hex"}, case_payload, 0, case_fec_count - 1);
    end
    check("case_files", case_config[3] == hypotheses,
          $sformatf("case %s was made for %0d hypotheses, the bench runs %0d", name, case_config[3], hypotheses));
    ok = case_config[3] == hypotheses;
    case_name = name;
  endtask

  task automatic drive_case(int edge_index);
    int line;

    line = edge_index - case_first_edge;
    if (case_first_edge >= 0 && line >= 0 && line < case_lines) begin
      i_eq_data <= case_input[line][255:0];
      i_eq_valid <= case_input[line][256];
      if (case_input[line][257]) begin
        i_eq_sync <= 1'b1;
        strobe_obey = 1'b1;
        strobe_stage = 1;
      end
    end else begin
      i_eq_data <= '0;
      i_eq_valid <= 1'b0;
    end
  endtask

  task automatic case_fec_step();
    logic [783:0] observed;

    if (!q_edge_after || o_fec_valid !== 1'b1) begin
      return;
    end
    observed = '0;
    observed[767:0] = o_fec_data;
    observed[768] = o_fec_sob;
    observed[769] = o_fec_eob;
    observed[783:776] = o_fec_onu;
    case_words_out++;
    if (case_fec_next >= case_fec_count) begin
      check("case_fec", 1'b0, $sformatf("case %s: FEC word beyond the %0d expected", case_name, case_fec_count));
      return;
    end
    payload_step(case_fec_next);
    check("case_fec", observed === case_fec[case_fec_next],
          $sformatf("case %s: FEC word %0d differs (onu %h sob %b eob %b, expected onu %h sob %b eob %b, data %s)",
                    case_name, case_fec_next, o_fec_onu, o_fec_sob, o_fec_eob, case_fec[case_fec_next][783:776],
                    case_fec[case_fec_next][768], case_fec[case_fec_next][769],
                    (o_fec_data === case_fec[case_fec_next][767:0]) ? "equal" : "different"));
    case_fec_next++;
  endtask

  // Forwarded payloads against the symbols sent, one correlation per burst and polarization.
  task automatic payload_step(int line);
    int  received [4];
    int  sent [4];
    real lowest;

    if (o_fec_sob === 1'b1) begin
      payload_words = 0;
      payload_expect_miss = case_payload[line][512];
      for (int pol = 0; pol < 2; pol++) begin
        payload_cross_re[pol] = 0.0;
        payload_cross_im[pol] = 0.0;
        payload_received[pol] = 0.0;
        payload_sent[pol] = 0.0;
      end
    end
    payload_words++;
    for (int lane = 0; lane < 32; lane++) begin
      for (int f = 0; f < 4; f++) begin
        received[f] = field6(o_fec_data[24 * lane + 6 * f +: 6]);
        sent[f] = $signed(case_payload[line][16 * lane + 4 * f +: 4]);
      end
      for (int pol = 0; pol < 2; pol++) begin
        payload_cross_re[pol] += received[2 * pol] * sent[2 * pol] + received[2 * pol + 1] * sent[2 * pol + 1];
        payload_cross_im[pol] += received[2 * pol + 1] * sent[2 * pol] - received[2 * pol] * sent[2 * pol + 1];
        payload_received[pol] += received[2 * pol] * received[2 * pol] + received[2 * pol + 1] * received[2 * pol + 1];
        payload_sent[pol] += sent[2 * pol] * sent[2 * pol] + sent[2 * pol + 1] * sent[2 * pol + 1];
      end
    end
    if (o_fec_eob !== 1'b1) begin
      return;
    end

    lowest = 1.0;
    for (int pol = 0; pol < 2; pol++) begin
      real value;

      value = 0.0;
      if (payload_received[pol] > 0.0 && payload_sent[pol] > 0.0) begin
        value = $sqrt((payload_cross_re[pol] * payload_cross_re[pol] + payload_cross_im[pol] * payload_cross_im[pol]) /
                      (payload_received[pol] * payload_sent[pol]));
      end
      if (value < lowest) begin
        lowest = value;
      end
    end
    if (verbose) begin
      $display("[cycle %0d] case %s: payload %0d correlates at %0.4f", cycle, case_name, payload_burst, lowest);
    end
    if (payload_expect_miss) begin
      $display("[cycle %0d] case %s: payload %0d (onu %h, %0d words) correlates at %0.3f, a miss that the case expects",
               cycle, case_name, payload_burst, o_fec_onu, payload_words, lowest);
      check("payload_match", lowest < PAYLOAD_MATCH, $sformatf("case %s: payload %0d matches although its pilots are out of reach",
                                                               case_name, payload_burst));
    end else begin
      check("payload_match", lowest > PAYLOAD_MATCH,
            $sformatf("case %s: payload %0d (onu %h, %0d words, FEC words %0d to %0d) correlates at %0.3f with the symbols sent, threshold %0.2f",
                      case_name, payload_burst, o_fec_onu, payload_words, line - payload_words + 1, line, lowest, PAYLOAD_MATCH));
    end
    payload_burst++;
  endtask

  task automatic case_report(logic [63:0] report);
    if (case_rpt_next >= case_rpt_count) begin
      check("case_report", 1'b0, $sformatf("case %s: report %s beyond the %0d expected", case_name, hex64(report), case_rpt_count));
      return;
    end
    check("case_report", report === case_rpt[case_rpt_next],
          $sformatf("case %s: report %0d is %s, expected %s", case_name, case_rpt_next, hex64(report), hex64(case_rpt[case_rpt_next])));
    case_rpt_next++;
  endtask

  // All three datapath resets together, so that the next strobe restarts the timestamp.
  task automatic full_reset(int hold);
    rst_dsp_n = 1'b0;
    rst_h_n = 1'b0;
    rst_q_n = 1'b0;
    wait_cycles(ALLOW_Q);
    phase_known <= 1'b0;
    wait_cycles(hold);
    rst_dsp_n = 1'b1;
    rst_h_n = 1'b1;
    rst_q_n = 1'b1;
    reset_shadow_dsp();
    shadow_h_config = 32'd8;
    wait_ring_cycles(ALLOW_RING + 2);
  endtask

  // Plays one case from the model and compares every FEC word and report with it.
  task automatic run_case(string name);
    bit ok;
    int pilot_words;
    int onus [256];
    int first_descriptor;
    int end_edge;

    load_case(name, ok);
    if (!ok) begin
      return;
    end
    pilot_words = 0;
    for (int slot = 0; slot < 16; slot++) begin
      pilot_words += case_config[10][slot] ? 16 : 0;
    end
    if (watchdog_cycles < cycle + case_lines + 160 * (pilot_words + case_config[5]) + 4000) begin
      watchdog_cycles = cycle + case_lines + 160 * (pilot_words + case_config[5]) + 4000;
    end

    // ONU table entries start invalid; clk_h logic takes ring accesses once a strobe is in force
    if (!phase_known) begin
      send_strobe(1'b1);
      wait_ring_cycles(ALLOW_RING);
    end
    foreach (onus[i]) begin
      onus[i] = 0;
    end
    for (int i = 0; i < case_config[5]; i++) begin
      onus[case_desc[i][7:0]] = 1;
    end
    foreach (onus[i]) begin
      if (onus[i] != 0) begin
        ring_write(16'h1400 + 4 * i, 32'd0);
      end
    end

    full_reset(16);
    if (case_config[0] != shadow_dsp_config) begin
      ring_write(16'h0000, case_config[0]);
      lag_code_now = case_config[0][1:0];
    end
    if (case_config[1] != shadow_delay) begin
      ring_write(16'h0004, case_config[1]);
      delay_epoch++;
    end
    for (int slot = 0; slot < 16; slot++) begin
      if (case_config[10][slot]) begin
        for (int word = 16 * slot; word < 16 * slot + 16; word++) begin
          ring_write(16'h0400 + 4 * word, case_pilot[word]);
        end
      end
    end

    first_descriptor = descs.size();
    for (int i = 0; i < case_config[5]; i++) begin
      void'(add_descriptor_raw(case_desc[i][63:0], -1, case_desc[i][95:64], 15, 1'b1));
    end
    case_fec_next = 0;
    case_rpt_next = 0;
    payload_burst = 0;
    case_words_out = 0;
    case_symbols_sent = case_config[11];
    mac_hold_waive = 1'b0;
    case_mode = 1'b1;
    case_start_request = 1'b1;
    while (case_start_request || !phase_known) begin
      @(negedge clk_dsp);
    end
    if (case_config[2] != 32'd8) begin
      ring_write(16'h1000, case_config[2]);
    end

    end_edge = case_first_edge + case_lines;
    while (cycle < end_edge || case_fec_next < case_fec_count || case_rpt_next < case_rpt_count || !all_done()) begin
      @(negedge clk_dsp);
    end
    wait_cycles(200);
    check("case_fec", case_fec_next == case_fec_count, $sformatf("case %s: %0d of %0d FEC words", name, case_fec_next, case_fec_count));
    check("case_report", case_rpt_next == case_rpt_count, $sformatf("case %s: %0d of %0d reports", name, case_rpt_next, case_rpt_count));
    expect_register("plateau_count", 16'h000c, 32'hffff, case_config[8]);
    expect_register("dropped_plateaus", 16'h1004, 32'hffff, case_config[9]);
    expect_register("status_register", 16'h0008, 32'hf, 32'd0);
    case_mode = 1'b0;
    case_first_edge = -1;
  endtask

  // START OF EVERY TEST
  task automatic power_up();
    reset_shadow_dsp();
    shadow_h_config = 32'd8;
    rst_dsp_n = 1'b0;
    rst_h_n = 1'b0;
    rst_q_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_cycles(12);
    reset_acted = 1'b1;
    fec_check_enable = 1'b1;
    wait_cycles(8);
    rst_ring_n = 1'b1;
    rst_dsp_n = 1'b1;
    rst_h_n = 1'b1;
    rst_q_n = 1'b1;
    wait_ring_cycles(ALLOW_RING + 2);
    ring_check_enable = 1'b1;
  endtask

  task automatic send_strobe(bit obey, int offset = -1);
    strobe_obey = obey;
    strobe_offset = offset;
    strobe_request = 1'b1;
    while (strobe_request || strobe_stage != 0) begin
      @(negedge clk_dsp);
    end
    @(negedge clk_dsp);
  endtask


  // REGISTER CHECKS
  task automatic check_reset_values();
    expect_register("register_reset", 16'h0000, 32'h000f_ff73, 32'h0000_4051);
    expect_register("register_reset", 16'h0004, 32'h0000_01ff, 32'd80);
    expect_register("register_reset", 16'h0008, 32'h0000_0007, 32'd0);
    expect_register("register_reset", 16'h000c, 32'h0000_ffff, 32'd0);
    expect_register("register_reset", 16'h1000, 32'h0000_000f, 32'd8);
    expect_register("register_reset", 16'h1004, 32'h0000_ffff, 32'd0);
    expect_register("register_reset", 16'h1008, 32'h0000_0001, 32'd0);
  endtask

  task automatic set_delay(int words);
    ring_write(16'h0004, words);
    delay_epoch++;
  endtask

  task automatic set_lag(int code);
    ring_write(16'h0000, (shadow_dsp_config & ~32'h3) | code);
    lag_code_now = code;
  endtask

  // Common opening: resets, register and memory set-up, strobe.
  task automatic open_test(int pilot_words, int onu0, int onu1, int onu2, int onu3);
    power_up();
    wait_ring_cycles(4);
    load_pilots(0, 0, pilot_words);
    send_strobe(1'b1);
    wait_ring_cycles(ALLOW_RING);
    use_onus(onu0, onu1, onu2, onu3);
  endtask

  task automatic close_test();
    close_checks();
    if (!finished) begin
      finished = 1'b1;
      summary();
    end
    $finish;
  endtask

  function automatic int pick_onu(int i);
    return onus_in_use[i % onus_in_use.size()];
  endfunction

  function automatic real pick_frequency(int i, real span_mhz);
    return (2.0 * uniform(seed, 32'hf0f0, i) - 1.0) * span_mhz;
  endfunction

  // TESTS
  // MORE SCHEDULING HELPERS
  function automatic int add_burst_at(int a0, int onu, int np_code, int length, real freq_mhz, int pre_extra, int lead);
    stream_next = a0;
    return add_burst(0, onu, np_code, length, freq_mhz, pre_extra, lead);
  endfunction

  // Shortest burst: the preamble holds exactly the minimum plus extra symbols.
  function automatic int add_short_burst(int gap, int onu, int length, real freq_mhz, int extra, int corrupt, int lead);
    int index;
    int d;

    index = new_burst(gap, onu, 0, length, freq_mhz, 0);
    bursts[index].pre_len = minimum_preamble(lag_code_now) + extra;
    bursts[index].corrupt = corrupt;
    bursts[index].payload_required = 1'b1;
    bursts[index].payload_allowed = 1'b1;
    bursts[index].residual_check = 1'b1;
    stream_next = segment_end(index) + 1;
    plan_burst(index);
    d = add_descriptor(index, 4, lead);
    return index;
  endfunction

  function automatic int add_burst_slot(int gap, int onu, int np_code, int length, real freq_mhz, int slot, int version);
    int index;
    int d;

    index = new_burst(gap, onu, np_code, length, freq_mhz, 0);
    bursts[index].slot = slot;
    bursts[index].version = version;
    bursts[index].payload_required = 1'b1;
    bursts[index].payload_allowed = 1'b1;
    bursts[index].residual_check = 1'b1;
    plan_burst(index);
    d = add_descriptor(index, 4, 48);
    return index;
  endfunction

  function automatic int add_error_descriptor(int onu, int start, logic [63:0] fault, int offer_ts, bit prompt);
    int d;

    d = add_descriptor_raw(descriptor_word(onu, start, 4, 0, 0, 1) | fault, -1, offer_ts, ST_ERROR, 1'b1);
    descs[d].prompt = prompt;
    return d;
  endfunction

  function automatic int count_segments(int kind);
    int count;

    count = 0;
    foreach (bursts[i]) begin
      if (bursts[i].kind == kind) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_until_cycle(int target);
    while (cycle < target) begin
      @(negedge clk_dsp);
    end
  endtask

  task automatic wait_report(int d);
    while (descs[d].state != D_REPORTED) begin
      @(negedge clk_dsp);
    end
  endtask

  // Ring accesses into a domain held in reset are refused at once, and the node stays usable.
  task automatic ring_into_reset(int domain, bit other_running = 1'b1);
    logic [31:0] data;
    bit          ok;

    if (domain == 0) begin
      ring_access(16'h0000, 8'h01, shadow_dsp_config, EXPECT_REFUSE, ok);
      ring_access(16'h0414, 8'h02, 32'd0, EXPECT_REFUSE, ok);
      ring_access(16'h0418, 8'h01, 32'h1234_5678, EXPECT_REFUSE, ok);
      if (other_running) begin
        expect_register("ring_after_refusal", 16'h1000, 32'hf, shadow_h_config);
      end
    end else begin
      ring_access(16'h1000, 8'h02, 32'd0, EXPECT_REFUSE, ok);
      ring_access(16'h1400 + 4 * onus_in_use[0], 8'h01, 32'd0, EXPECT_REFUSE, ok);
      ring_access(16'h1404, 8'h02, 32'd0, EXPECT_REFUSE, ok);
      if (other_running) begin
        expect_register("ring_after_refusal", 16'h0004, 32'h1ff, shadow_delay);
      end
    end
  endtask

  task automatic require_common();
    require("idle_before_strobe");
    require("ring_forward");
    require("ring_status");
    require("fec_zero_when_idle");
    require("fec_stable");
    require("mac_stable");
    require("report_match");
    require("report_fields");
    require("report_count");
    require("report_word");
    require("report_previous");
    require("fec_payload_order");
    require("fec_framing");
    require("fec_onu");
    require("fec_symbols");
    require("fec_delay");
    require("payload_complete");
    require("payload_residual");
    require("payload_level");
  endtask

  // search_missed can be set by bursts whose entries outlive a clk_dsp reset, so tests with one leave it out.
  task automatic final_registers(int dropped, bit plateaus_known, logic [31:0] dsp_status_mask = 32'hf);
    expect_register("status_register", 16'h0008, dsp_status_mask, 32'd0);
    expect_register("status_register", 16'h1008, 32'h1, 32'd0);
    if (plateaus_known) begin
      expect_register("plateau_count", 16'h000c, 32'hffff, count_segments(SEG_BURST) + count_segments(SEG_FALSE));
    end
    if (dropped >= 0) begin
      expect_register("dropped_plateaus", 16'h1004, 32'hffff, dropped);
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    real figure;

    require("idle_before_strobe");
    require("ring_forward");
    require("ring_status");
    require("fec_zero_when_idle");
    require("fec_stable");
    require("mac_stable");
    require("report_match");
    require("report_fields");
    require("report_count");
    require("report_previous");
    require("case_fec");
    require("case_report");
    require("payload_match");
    require("plateau_count");
    require("dropped_plateaus");
    require("status_register");
    require("throughput");
    watchdog_cycles = 40000;
    power_up();
    run_case(hypotheses == 4 ? "workload" : $sformatf("hyp%0d", hypotheses));
    figure = (case_symbols_sent > 0) ? 8.0 * real'(32 * case_words_out) / real'(case_symbols_sent) : 0.0;
    $display("FIGURE symbols_per_cycle %0.3f", figure);
    check("throughput", case_symbols_sent > 0 && 32 * case_words_out == case_symbols_sent,
          $sformatf("%0d payload symbols out for %0d sent", 32 * case_words_out, case_symbols_sent));
    close_test();
  endtask

  // RESET OF CLK_DSP ALONE
  task automatic test_reset_dsp();
    int assert_edge;
    int release_edge;
    int first;
    int onu;

    require_common();
    require("register_rw");
    require("ring_outcome");
    require("ring_after_refusal");
    require("register_reset");
    require("memory_kept");
    require("first_cycle_after_reset");
    require("aborted_after_reset");
    require("reset_pulse_report");
    watchdog_cycles = 30000;
    open_test(16, 8'h21, 8'h42, 8'h63, 8'h84);
    ring_write(16'h0000, (shadow_dsp_config & ~32'h000f_ff00) | (32'd48 << 8));
    expect_register("register_rw", 16'h0000, 32'h000f_ff73, shadow_dsp_config);

    for (int i = 0; i < 4; i++) begin
      void'(add_burst(64, pick_onu(i), 0, 6, pick_frequency(i, 250.0), i * 5, 400));
    end
    assert_edge = (bursts[2].a0 >>> 3) + 30;
    release_edge = assert_edge + 700;
    first = add_burst_at(8 * release_edge, pick_onu(4), 0, 6, pick_frequency(4, 250.0), 32, 400);
    for (int i = 5; i < 8; i++) begin
      void'(add_burst(64, pick_onu(i), 0, 6, pick_frequency(i, 250.0), i * 3, 400));
    end
    relax_bursts(assert_edge, release_edge - 1, ST_DONE | ST_NOBURST | ST_ABORT, 1'b0);

    wait_until_cycle(assert_edge - 1);
    rst_dsp_n = 1'b0;
    fec_waive_until = release_edge + 400;
    wait_ring_cycles(ALLOW_RING + 2);
    ring_into_reset(0);
    check("reset_plan", cycle < release_edge - 1, "ring accesses outlasted the planned reset");
    wait_until_cycle(release_edge - 1);
    rst_dsp_n = 1'b1;
    reset_shadow_dsp();
    wait_ring_cycles(ALLOW_RING + 4);
    expect_register("register_reset", 16'h0000, 32'h000f_ff73, 32'h0000_4051);
    begin
      logic [31:0] data;
      bit          ok;

      ring_read(16'h0400 + 4 * 5, data, ok);
      check("memory_kept", ok && data == pilot_image[0][5], $sformatf("pilot word 5 reads %h after the reset", data));
    end
    drain();
    check("first_cycle_after_reset", bursts[first].ended && bursts[first].words == bursts[first].length &&
          descs[bursts[first].desc].state == D_REPORTED && descs[bursts[first].desc].report[9:8] == 2'd0,
          "burst starting in the first cycle after the reset did not complete");
    final_registers(-1, 1'b0, 32'h7);
    reset_dsp_full_table();
    reset_dsp_sweep_held();
    reset_pulse_sweep();
    close_test();
  endtask

  // A burst whose payload holds stretches that repeat at the lag, with a descriptor for the
  // plateau of each stretch. Every one of them is expected to be aborted by a clk_dsp reset.
  // Returns the edge of the last stretch.
  function automatic int add_host_with_plateaus(int plateaus, int length, int onu_base, output int host);
    int a;
    int sw;
    int last_edge;

    host = add_burst(64, onu_base, 0, length, 90.0, 4, 48);
    bursts[host].repeat_every = 96;
    bursts[host].repeat_length = 64;
    bursts[host].payload_required = 1'b0;
    bursts[host].cut_allowed = 1'b1;
    bursts[host].residual_check = 1'b0;
    descs[bursts[host].desc].status_mask = ST_ABORT;
    for (int k = 0; k < plateaus; k++) begin
      a = payload_start(host) + 96 * k;
      sw = find_plateau(a - 8, a + 120, 1'b1);
      check("reset_plan", sw > a + 16 && sw < a + 90, $sformatf("payload stretch %0d gives s_w %0d from %0d", k, sw, a));
      void'(add_descriptor_raw(descriptor_word(onu_base + 1 + k, frame_index(sw) >>> 4, 1, 0, 0, 1), -1,
                               (frame_index(sw) >>> 4) - 20, ST_ABORT, 1'b1));
      last_edge = a >>> 3;
    end
    return last_edge;
  endfunction

  task automatic check_aborted(int host, int first_desc, int last_desc);
    check("aborted_after_reset", descs[bursts[host].desc].state == D_REPORTED, "the burst in flight was not reported");
    for (int i = first_desc; i <= last_desc; i++) begin
      check("aborted_after_reset", descs[i].state == D_REPORTED && descs[i].report[9:8] == 2'd3,
            $sformatf("descriptor %0d reported %s", i, hex64(descs[i].report)));
    end
  endtask

  // Fifteen bursts in flight at a short clk_dsp reset: one burst and fourteen plateaus inside its
  // payload. The reset is over long before the sweep reaches the last tag, and every one of them
  // must still be reported as aborted.
  task automatic reset_dsp_full_table();
    int host;
    int last_edge;
    int first_desc;

    set_delay(256);
    first_desc = descs.size() + 1;
    last_edge = add_host_with_plateaus(14, 48, 8'h40, host);
    wait_until_cycle(last_edge + 60);
    check("reset_plan", descs[descs.size() - 1].state == D_ACCEPTED, "the last plateau's descriptor was not taken");
    rst_dsp_n = 1'b0;
    wait_cycles(4);
    rst_dsp_n = 1'b1;
    reset_shadow_dsp();
    delay_epoch++;
    drain();
    check_aborted(host, first_desc, descs.size() - 1);
    final_registers(-1, 1'b0, 32'h7);
  endtask

  // Nine bursts in flight at a short clk_dsp reset, with error descriptors on every clk_h cycle
  // but one, so that the abort sweep moves one tag and then waits. Two new bursts pair in the
  // meantime and take the lowest free tags, which must not be tags still waiting for their abort
  // report.
  task automatic reset_dsp_sweep_held();
    int host;
    int last_edge;
    int first_desc;
    int last_desc;
    int reset_edge;
    int reset_ts;
    int first_new;
    int second_new;

    set_delay(256);
    first_desc = descs.size() + 1;
    last_edge = add_host_with_plateaus(8, 24, 8'h60, host);
    last_desc = descs.size() - 1;
    reset_edge = last_edge + 60;
    reset_ts = timestamp_of_edge(reset_edge);
    first_new = add_burst_at(8 * (reset_edge + 24), pick_onu(0), 0, 1, pick_frequency(50, 200.0), 0, 48);
    second_new = add_burst(0, pick_onu(1), 0, 1, pick_frequency(51, 200.0), 0, 48);
    descs[bursts[first_new].desc].offer_ts = reset_ts - 40;
    descs[bursts[second_new].desc].offer_ts = reset_ts - 39;
    for (int i = 0; i < 70; i++) begin
      void'(add_error_descriptor(onus_in_use[i % 4], 0, 64'h3 << 36, reset_ts - 4 + i + ((i >= 10) ? 1 : 0), 1'b0));
    end

    wait_until_cycle(reset_edge);
    check("reset_plan", descs[last_desc].state == D_ACCEPTED && descs[bursts[second_new].desc].state == D_ACCEPTED,
          "the plateaus' and the new bursts' descriptors were not all taken before the reset");
    rst_dsp_n = 1'b0;
    wait_cycles(4);
    rst_dsp_n = 1'b1;
    reset_shadow_dsp();
    delay_epoch++;
    drain();
    check_aborted(host, first_desc, last_desc);
    final_registers(-1, 1'b0, 32'h7);
  endtask

  // A burst's plateau event waits in the event queue behind a descriptor that cannot retire,
  // because error reports take the report port on every clk_h cycle. One-cycle clk_dsp reset
  // pulses land at 12 offsets from the last error descriptor, so that they meet the event
  // before, while and after it pairs. A descriptor not yet paired must stay queued through the
  // reset, so each one gets exactly one report: no burst when the event was lost and aborted
  // when the burst had paired, and both must occur.
  task automatic reset_pulse_sweep();
    int index;
    int start;
    int d;
    int last;
    int pulse;
    int outcome [4];

    outcome = '{0, 0, 0, 0};
    for (int offset = 0; offset < 12; offset++) begin
      stream_next = 8 * (cycle + 100);
      index = new_burst(128, pick_onu(offset), 0, 1, pick_frequency(80 + offset, 250.0), offset % 4);
      start = start_timestamp(index);
      void'(add_descriptor_raw(descriptor_word(pick_onu(offset + 1), start - 40, 0, 0, 0, 1), -1, start - 70, ST_NOBURST, 1'b1));
      void'(add_descriptor_raw(descriptor_word(pick_onu(offset + 2), start - 30, 0, 0, 0, 1), -1, start - 69, ST_NOBURST, 1'b1));
      d = add_descriptor(index, 4, 68);
      descs[d].status_mask = ST_NOBURST | ST_ABORT;
      for (int ts = start - 36; ts <= start + 16; ts++) begin
        last = add_error_descriptor(onus_in_use[ts & 3], 0, 64'h3 << 36, ts, 1'b0);
      end

      while (descs[last].state == D_WAIT) begin
        @(negedge clk_dsp);
      end
      pulse = descs[last].accept_edge + offset;
      wait_until_cycle(pulse - 1);
      rst_dsp_n = 1'b0;
      fec_waive_until = pulse + 400;
      wait_cycles(1);
      rst_dsp_n = 1'b1;
      reset_shadow_dsp();
      delay_epoch++;
      while (descs[d].state != D_REPORTED && cycle < pulse + 400) begin
        @(negedge clk_dsp);
      end
      check("reset_pulse_report", descs[d].state == D_REPORTED,
            $sformatf("descriptor %0d has no report after a clk_dsp reset pulse %0d cycles after the last error descriptor", d, offset));
      outcome[descs[d].report[9:8]]++;
      if (verbose) begin
        $display("[cycle %0d] reset pulse %0d cycles after the last error descriptor: report %s", cycle, offset, hex64(descs[d].report));
      end
    end
    drain();
    check("reset_pulse_report", outcome[1] > 0 && outcome[3] > 0,
          $sformatf("pulses gave %0d no-burst and %0d aborted reports, so none met the pairing", outcome[1], outcome[3]));
  endtask

  // RESET OF CLK_H ALONE
  task automatic test_reset_h();
    int target;
    int waited;
    bit ready_seen;

    require_common();
    require("register_rw");
    require("ring_outcome");
    require("ring_after_refusal");
    require("register_reset");
    require("idle_in_reset");
    require("ready_after_release");
    require("first_cycle_after_reset");
    require("onu_table_cleared");
    require("orphan_payload");
    require("plateau_count");
    watchdog_cycles = 16000;
    open_test(16, 8'h31, 8'h52, 8'h73, 8'h94);
    ring_write(16'h1000, 32'd10);
    expect_register("register_rw", 16'h1000, 32'hf, 32'd10);
    ring_write(16'h1400 + 4 * 8'he5, 32'h0123_4567);

    for (int i = 0; i < 3; i++) begin
      void'(add_burst(128, pick_onu(i), 0, 4, pick_frequency(i, 250.0), i * 5, 48));
    end
    target = add_burst(5000, pick_onu(3), 0, 4, pick_frequency(3, 250.0), 7, -100000);
    for (int i = 4; i < 7; i++) begin
      void'(add_burst(128, pick_onu(i), 0, 4, pick_frequency(i, 250.0), i * 5, 48));
    end

    // reset while burst 2 is in flight, with the target descriptor offered in that cycle
    wait_until_cycle((bursts[2].a0 >>> 3) + 20);
    mac_hold_after_offer = 1'b1;
    r12_assert_request = 1'b1;
    while (r12_assert_request) begin
      @(negedge clk_dsp);
    end
    check("r12_offer", r12_desc == bursts[target].desc, "the descriptor offered with the reset is not the target's");
    mac_hold_waive = 1'b1;
    idle_h_from = h_reset_edge + ALLOW_H;
    idle_h_to = 1 << 30;
    relax_bursts(h_reset_edge, h_reset_edge + 600, ST_DONE, 1'b1);
    bursts[target].payload_required = 1'b1;
    bursts[target].cut_allowed = 1'b0;
    bursts[target].residual_check = 1'b1;
    fec_waive_until = 1 << 30;
    wait_ring_cycles(ALLOW_RING + 2);
    ring_into_reset(1);
    wait_cycles(40);

    idle_h_to = cycle + 1;
    r12_release_request = 1'b1;
    while (r12_release_request) begin
      @(negedge clk_dsp);
    end
    shadow_h_config = 32'd8;
    ready_seen = 1'b0;
    for (waited = 0; waited < 2 * ALLOW_H && !ready_seen; waited++) begin
      @(negedge clk_dsp);
      ready_seen = o_mac_desc_ready === 1'b1;
    end
    check("ready_after_release", ready_seen, "o_mac_desc_ready stayed low after the clk_h reset ended");
    wait_cycles(2 * ALLOW_H);
    mac_hold_waive = 1'b0;
    fec_waive_until = cycle;
    check("first_cycle_after_reset", descs[bursts[target].desc].state == D_ACCEPTED || descs[bursts[target].desc].state == D_REPORTED,
          "descriptor offered at the release was not taken");
    wait_ring_cycles(ALLOW_RING);
    expect_register("register_reset", 16'h1000, 32'hf, 32'd8);
    expect_register("onu_table_cleared", 16'h1400 + 4 * 8'he5, 32'h01ff_ffff, 32'h0000_0000);
    drain();
    final_registers(-1, 1'b1);
    reset_h_queued_word();
    close_test();
  endtask

  // A clk_h reset while a coarse word waits in entry 7 of the queue. Entry 7 is filled by the
  // eighth burst after a clk_dsp reset. The queue was empty before it, so it carries tag 0, which
  // the first burst after the reset takes again: a fine vector sent for the old burst would meet
  // the new burst's coarse word.
  task automatic reset_h_queued_word();
    int old;
    int fresh;
    int assert_edge;
    int release_edge;
    int first_index;
    int ticket;

    rst_dsp_n = 1'b0;
    wait_cycles(8);
    rst_dsp_n = 1'b1;
    reset_shadow_dsp();
    wait_ring_cycles(ALLOW_RING + 4);
    set_delay(128);
    first_index = bursts.size();
    for (int i = 0; i < 7; i++) begin
      void'(add_burst(64, pick_onu(i), 0, 2, pick_frequency(i + 40, 250.0), (3 * i) % 8, 48));
    end
    drain(40);

    old = add_burst(64, pick_onu(0), 0, 2, 200.0, 0, 48);
    assert_edge = (pilot_start(old) >>> 3) + 48;
    release_edge = assert_edge + 32;
    fresh = add_burst_at(8 * (release_edge + 16), pick_onu(1), 0, 2, -200.0, 0, 8);
    void'(add_burst(64, pick_onu(2), 0, 2, pick_frequency(60, 250.0), 0, 48));

    // the reset comes with the fifth byte of a write to h_config, after the node has taken it
    wait_until_cycle(assert_edge - 40);
    ring_reset_h_in_frame = 1'b1;
    ticket = ring_post(RING_ACCESS, 8'd0, 16'h1000, 8'h01, 32'd9, EXPECT_EITHER, 8);
    while (rst_h_n !== 1'b0) begin
      @(negedge clk_dsp);
    end
    lose_h_descriptors();
    check("orphan_plan", descs[bursts[old].desc].state == D_LOST && descs[bursts[fresh].desc].state == D_WAIT,
          $sformatf("descriptor states %0d and %0d at the reset", descs[bursts[old].desc].state, descs[bursts[fresh].desc].state));
    mac_hold_waive = 1'b1;
    idle_h_from = cycle + ALLOW_H;
    idle_h_to = 1 << 30;
    while (ring_completed < ticket) begin
      @(negedge clk_dsp);
    end
    wait_until_cycle(release_edge);
    idle_h_to = cycle + 1;
    rst_h_n = 1'b1;
    shadow_h_config = 32'd8;
    wait_cycles(2 * ALLOW_H);
    mac_hold_waive = 1'b0;
    drain();
    expect_register("register_reset", 16'h1000, 32'hf, 32'd8);
    check("orphan_payload", bursts[old].ended && bursts[old].words == bursts[old].length,
          $sformatf("the orphan burst left %0d of %0d words", bursts[old].words, bursts[old].length));
    final_registers(-1, 1'b0);
    expect_register("plateau_count", 16'h000c, 32'hffff, bursts.size() - first_index);
  endtask

  // RESET OF CLK_Q ALONE
  task automatic test_reset_q();
    int victim;
    int assert_cycle;
    int release_cycle;

    require_common();
    require("idle_in_reset");
    require("words_after_reset");
    watchdog_cycles = 7000;
    open_test(16, 8'h15, 8'h26, 8'h37, 8'h48);
    for (int i = 0; i < 4; i++) begin
      void'(add_burst(64, pick_onu(i), 0, 48, pick_frequency(i, 250.0), i * 5, 48));
    end
    victim = 1;
    while (bursts[victim].words < 5) begin
      @(negedge clk_dsp);
    end
    wait_cycles(2);
    rst_q_n = 1'b0;
    assert_cycle = cycle;
    idle_q_from = assert_cycle + ALLOW_Q;
    idle_q_to = 1 << 30;
    bursts[victim].payload_required = 1'b0;
    bursts[victim].cut_allowed = 1'b1;
    bursts[victim].residual_check = 1'b0;
    fec_waive_until = 1 << 30;
    wait_cycles(64);
    idle_q_to = cycle + 1;
    rst_q_n = 1'b1;
    release_cycle = cycle;
    fec_waive_until = release_cycle + ALLOW_Q;
    drain();
    check("words_after_reset", bursts[victim].ended && bursts[victim].last_word == bursts[victim].length - 1 &&
          bursts[victim].words < bursts[victim].length,
          $sformatf("cut payload: %0d of %0d words, last word %0d", bursts[victim].words, bursts[victim].length, bursts[victim].last_word));
    final_registers(0, 1'b1);
    close_test();
  endtask

  // RESET OF THE RING NODE ALONE
  task automatic test_reset_ring();
    logic [7:0]  status;
    logic [31:0] rdata;
    bit          seen;
    bit          ring_done;

    require("idle_before_strobe");
    require("ring_forward");
    require("ring_status");
    require("fec_zero_when_idle");
    require("fec_stable");
    require("mac_stable");
    require("report_match");
    require("report_count");
    require("case_fec");
    require("case_report");
    require("payload_match");
    require("idle_in_reset");
    require("register_rw");
    require("ring_swallow");
    require("ring_result_dropped");
    require("ring_handshake_completes");
    require("first_cycle_after_reset");
    watchdog_cycles = 30000;
    power_up();
    ring_done = 1'b0;
    fork
      run_case("np128");
      begin
        wait (case_mode && phase_known);
        wait_cycles(300);

        // a write in flight when the node resets
        ring_write(16'h1400 + 4 * 8'hee, 32'h0155_aa33);
        rst_ring_n = 1'b0;
        ring_check_enable = 1'b0;
        ring_lenient = 1'b1;
        ring_idle_from = ring_cycle + 3;
        ring_idle_to = 1 << 30;
        wait_ring_cycles(4);
        ring_frame(8'd0, 16'h0000, 8'h02, 32'd0, status, rdata, seen);
        check("ring_swallow", !seen, "a frame was forwarded while the ring node was in reset");
        wait_ring_cycles(4);

        // a fetch whose first byte meets the first cycle after the release
        ring_idle_to = ring_cycle + 1;
        ring_release_with_frame = 1'b1;
        ring_frame(8'd0, 16'h0000, 8'h03, 32'd0, status, rdata, seen);
        check("first_cycle_after_reset", !seen || (status[3:0] == 4'h3 && !status[6] && rdata == 32'd0),
              $sformatf("fetch in the first cycle after the reset gave status %h data %h", status, rdata));
        ring_lenient = 1'b0;
        wait_ring_cycles(ALLOW_RING);
        ring_check_enable = 1'b1;
        ring_frame(8'd0, 16'h0000, 8'h03, 32'd0, status, rdata, seen);
        check("ring_result_dropped", seen && !status[6] && !status[7] && rdata == 32'd0,
              $sformatf("fetch after the ring reset gave status %h data %h", status, rdata));
        expect_register("ring_handshake_completes", 16'h1400 + 4 * 8'hee, 32'h01ff_ffff, 32'h0155_aa33);
        expect_register("register_rw", 16'h0000, 32'h000f_ff73, shadow_dsp_config);
        ring_done = 1'b1;
      end
    join
    check("ring_plan", ring_done, "the ring reset did not happen during the case");
    ring_reset_in_memory_wait();
    close_test();
  endtask

  // A pilot memory write that waits for the cross-correlator to finish reading a sequence when
  // the node resets. The write must still be done on the clk_dsp side.
  task automatic ring_reset_in_memory_wait();
    int index;
    int middle;
    int ticket;

    watchdog_cycles = cycle + 20000;
    use_onus(8'h2a, 8'h2b, 8'h2c, 8'h2d);
    load_pilots(0, 0, 64);
    index = add_burst(64, pick_onu(0), 2, 2, pick_frequency(3, 200.0), 5, 48);
    void'(add_burst(64, pick_onu(1), 0, 2, pick_frequency(4, 200.0), 2, 48));
    middle = ((pilot_start(index) + shadow_delay_symbols()) >>> 3) + 32;
    wait_until_cycle(middle - 66);
    ring_reset_after_frame = 1'b1;
    ticket = ring_post(RING_FRAME, 8'd0, 16'h0400 + 4 * 200, 8'h01, 32'h5a5a_0f0f, -1, 8);
    while (ring_completed < ticket || rst_ring_n !== 1'b0) begin
      @(negedge clk_dsp);
    end
    check("ring_plan", cycle > middle - 20 && cycle < middle + 20,
          $sformatf("the ring reset came at cycle %0d, the pilots are read around %0d", cycle, middle));
    wait_ring_cycles(4);
    ring_idle_to = ring_cycle + 1;
    rst_ring_n = 1'b1;
    wait_ring_cycles(ALLOW_RING + 2);
    ring_check_enable = 1'b1;
    expect_register("ring_handshake_completes", 16'h0400 + 4 * 200, 32'hffff_ffff, 32'h5a5a_0f0f);
    drain();
    check("payload_complete", bursts[index].ended && bursts[index].words == bursts[index].length,
          "the burst read during the ring reset did not complete");
  endtask

  // ALL DATAPATH RESETS, MISSING AND MISPHASED STROBES
  task automatic test_all_resets();
    int assert_cycle;
    int first;

    require_common();
    require("strobe_error");
    require("idle_in_reset");
    require("ring_outcome");
    require("register_reset");
    require("strobe_restart");
    watchdog_cycles = 12000;
    open_test(16, 8'h1a, 8'h2b, 8'h3c, 8'h4d);

    // agreeing strobe, then misphased strobes, each in mid-traffic
    for (int i = 0; i < 4; i++) begin
      void'(add_burst(64, pick_onu(i), 0, 4, pick_frequency(i, 250.0), i * 5, 48));
    end
    wait_until_cycle((bursts[0].a0 >>> 3) + 30);
    send_strobe(1'b0, 0);
    wait_ring_cycles(2);
    expect_register("strobe_error", 16'h0008, 32'h1, 32'd0);
    wait_until_cycle((bursts[1].a0 >>> 3) + 30);
    send_strobe(1'b0, 1);
    wait_ring_cycles(ALLOW_RING);
    expect_register("strobe_error", 16'h0008, 32'h1, 32'd1);
    ring_write(16'h0008, 32'd1);
    expect_register("strobe_error", 16'h0008, 32'h1, 32'd0);
    send_strobe(1'b0, 2);
    wait_ring_cycles(ALLOW_RING);
    expect_register("strobe_error", 16'h0008, 32'h1, 32'd1);
    ring_write(16'h0008, 32'd1);
    drain();

    // all three resets together in mid-traffic
    for (int i = 4; i < 7; i++) begin
      void'(add_burst(64, pick_onu(i), 0, 4, pick_frequency(i, 250.0), i * 5, 48));
    end
    wait_until_cycle((bursts[5].a0 >>> 3) + 30);
    rst_dsp_n = 1'b0;
    rst_h_n = 1'b0;
    rst_q_n = 1'b0;
    assert_cycle = cycle;
    lose_h_descriptors();
    for (int i = mac_pointer; i < descs.size(); i++) begin
      descs[i].report_required = 1'b0;
    end
    mac_pointer = descs.size();
    relax_bursts(assert_cycle - 400, assert_cycle + 1000, ST_DONE | ST_NOBURST | ST_ABORT, 1'b1);
    fec_waive_until = 1 << 30;
    mac_hold_waive = 1'b1;
    idle_h_from = assert_cycle + ALLOW_H;
    idle_h_to = 1 << 30;
    idle_q_from = assert_cycle + ALLOW_Q;
    idle_q_to = 1 << 30;
    wait_ring_cycles(ALLOW_RING + 2);
    ring_into_reset(0, 1'b0);
    ring_into_reset(1, 1'b0);
    rst_dsp_n = 1'b1;
    rst_h_n = 1'b1;
    rst_q_n = 1'b1;
    reset_shadow_dsp();
    shadow_h_config = 32'd8;
    phase_known <= 1'b0;

    // no strobe: the clk_h and clk_q ports stay idle
    wait_ring_cycles(ALLOW_RING + 4);
    expect_register("register_reset", 16'h0008, 32'hf, 32'd0);
    wait_cycles(300);
    idle_h_to = cycle;
    idle_q_to = cycle;
    send_strobe(1'b1, -1);
    wait_ring_cycles(ALLOW_RING);
    expect_register("register_reset", 16'h1000, 32'hf, 32'd8);
    mac_hold_waive = 1'b0;
    fec_waive_until = cycle;
    for (int i = 7; i < 10; i++) begin
      first = add_burst(64, pick_onu(i), 0, 4, pick_frequency(i, 250.0), i * 5, 48);
    end
    drain();

    // clk_h and clk_q in reset while clk_dsp runs: a new strobe phase is obeyed
    rst_h_n = 1'b0;
    rst_q_n = 1'b0;
    assert_cycle = cycle;
    mac_hold_waive = 1'b1;
    idle_h_from = assert_cycle + ALLOW_H;
    idle_h_to = 1 << 30;
    idle_q_from = assert_cycle + ALLOW_Q;
    idle_q_to = 1 << 30;
    wait_cycles(ALLOW_Q + 8);
    phase_known <= 1'b0;
    wait_cycles(2);
    strobe_offset = 3;
    strobe_obey = 1'b1;
    strobe_request = 1'b1;
    while (strobe_request || strobe_stage != 0) begin
      @(negedge clk_dsp);
    end
    wait_cycles(8);
    idle_h_to = cycle + 1;
    idle_q_to = cycle + 1;
    rst_h_n = 1'b1;
    rst_q_n = 1'b1;
    shadow_h_config = 32'd8;
    wait_cycles(2 * ALLOW_Q);
    mac_hold_waive = 1'b0;
    for (int i = 10; i < 13; i++) begin
      first = add_burst(64, pick_onu(i), 0, 4, pick_frequency(i, 250.0), i * 5, 48);
    end
    drain();
    check("strobe_restart", bursts[first].ended && descs[bursts[first].desc].state == D_REPORTED,
          "traffic after the strobes did not complete");
    final_registers(-1, 1'b0);
    close_test();
  endtask

  // PAIRING BY TIME
  task automatic test_pairing();
    int b1;
    int b3;
    int b4;
    int b5;
    int d2;
    int start4;
    int flood_first;
    int accepted_before;
    int stuck;
    int a_mid;

    require_common();
    require("no_extra_payload");
    require("dropped_plateaus");
    require("plateau_count");
    require("status_register");
    require("error_report_prompt");
    require("desc_backpressure");
    require("rpt_hold");
    require("case_fec");
    require("case_report");
    require("payload_match");
    require("event_overflow");
    require("sticky_write_zero");
    require("capture_behind_head");
    require("search_missed");
    require("onu_word_kept");
    watchdog_cycles = 90000;
    power_up();
    run_case("r4");
    full_reset(16);
    load_pilots(0, 0, 16);
    send_strobe(1'b1);
    wait_ring_cycles(ALLOW_RING);
    use_onus(8'h61, 8'h72, 8'h83, 8'h94);

    b1 = add_burst(64, 8'h61, 0, 4, pick_frequency(1, 250.0), 3, 48);

    // descriptor with no burst in its window
    stream_next += 800;
    a_mid = stream_next - 400;
    d2 = add_descriptor_raw(descriptor_word(8'h72, frame_index(a_mid) >>> 4, 4, 0, 0, 2), -1,
                            (frame_index(a_mid) >>> 4) - 48, ST_NOBURST, 1'b1);

    // plateau with no descriptor, then a burst with no descriptor
    void'(add_false_plateau(64, 96));
    stream_next += 200;
    b3 = new_burst(64, 8'h83, 0, 4, pick_frequency(3, 250.0), 0);
    b4 = add_burst(160, 8'h94, 0, 4, pick_frequency(4, 250.0), 9, 48);
    start4 = start_timestamp(b4);

    // descriptor errors, each answered at once
    void'(add_error_descriptor(8'h61, start4 + 2, 64'd0, descs[bursts[b4].desc].offer_ts, 1'b1));
    void'(add_error_descriptor(8'h72, start4 - 50, 64'd0, descs[bursts[b4].desc].offer_ts, 1'b1));
    void'(add_error_descriptor(8'h83, start4 + 20, 64'h3 << 36, descs[bursts[b4].desc].offer_ts, 1'b1));
    descs[descs.size() - 1].data[49:38] = 12'd1;
    void'(add_error_descriptor(8'h94, start4 + 30, 64'd0, descs[bursts[b4].desc].offer_ts, 1'b1));
    descs[descs.size() - 1].data[49:38] = 12'd0;
    void'(add_error_descriptor(8'h61, start4 + 40, 64'h1 << 50, descs[bursts[b4].desc].offer_ts, 1'b1));
    void'(add_error_descriptor(8'h72, start4 + 50, 64'd0, descs[bursts[b4].desc].offer_ts, 1'b1));
    descs[descs.size() - 1].data[37:32] = {2'd2, 4'd13};

    b5 = add_burst(1200, 8'h83, 0, 6, pick_frequency(5, 250.0), 4, 48);
    void'(add_burst(64, 8'h94, 0, 6, pick_frequency(6, 250.0), 11, 48));
    check("pairing_plan", start_timestamp(b5) - 4 > start4 + 54, "burst after the errors starts too early");

    // reports held back while bursts are in flight
    wait_until_cycle(bursts[b5].a0 >>> 3);
    rpt_ready_mode = 1;
    wait_cycles(600);
    rpt_ready_mode = 0;
    drain();

    // flood of descriptors with the report link held
    rpt_ready_mode = 1;
    wait_cycles(8);
    flood_first = descs.size();
    accepted_before = desc_accepted_total;
    for (int i = 0; i < 20; i++) begin
      void'(add_error_descriptor(onus_in_use[i % 4], timestamp_of_edge(cycle) + 100 + 20 * i, 64'd0, 0, 1'b0));
      descs[descs.size() - 1].data[49:38] = 12'd0;
    end
    stuck = 0;
    while (stuck < 80) begin
      @(negedge clk_dsp);
      stuck = (o_mac_desc_ready === 1'b1) ? 0 : stuck + 1;
    end
    check("desc_backpressure", desc_accepted_total - accepted_before == 16,
          $sformatf("%0d descriptors taken with the report link held, 16 expected", desc_accepted_total - accepted_before));
    rpt_ready_mode = 0;
    drain();
    final_registers(2, 1'b0);
    retire_behind_errors();
    event_queue_overflow();
    forgotten_window();
    captures_behind_head();
    missed_search();
    close_test();
  endtask

  // A burst whose plateau places the hypothesis bank over its pilots, so that its payload
  // still leaves in place when its search misses and the bank stays around s_w.
  function automatic int add_burst_around_plateau(int gap, int onu, real freq_mhz);
    int first;
    int index;
    int place;

    first = stream_next;
    for (int extra = 0; extra < 16; extra++) begin
      index = new_burst(gap, onu, 0, 1, freq_mhz, extra);
      place = pilot_start(index) - predict_sw(index) + hypotheses / 2;
      if (place >= 0 && place < hypotheses) begin
        bursts[index].predicted_sw = predict_sw(index);
        bursts[index].predicted_sr = bursts[index].predicted_sw;
        bursts[index].expected_hypothesis = place;
        bursts[index].payload_required = 1'b1;
        bursts[index].payload_allowed = 1'b1;
        return index;
      end
      void'(bursts.pop_back());
      stream_next = first;
    end
    check("missed_plan", 1'b0, "no preamble length puts the bank over the pilots");
    return index;
  endfunction

  // Error descriptors on every clk_h cycle keep the no-burst report of an earlier descriptor
  // from the report port, so the next descriptor cannot retire and the burst's plateau event
  // waits behind it. Four false plateaus meanwhile push the burst's capture out of the queue,
  // and its search must then miss. The coarse word comes about 90 clk_h cycles late, so the
  // largest delay is set to keep the search ahead of the effect beat.
  task automatic missed_search();
    logic [31:0] entry_before;
    logic [31:0] entry_after;
    logic [31:0] count_before;
    logic [31:0] dropped_before;
    logic [63:0] report;
    bit          ok;
    int          onu;
    int          index;
    int          start;
    int          d;

    set_delay(256);
    onu = pick_onu(2);
    ring_read(16'h1400 + 4 * onu, entry_before, ok);
    ring_read(16'h000c, count_before, ok);
    ring_read(16'h1004, dropped_before, ok);
    stream_next = 8 * (cycle + 100);
    index = add_burst_around_plateau(128, onu, pick_frequency(70, 250.0));
    for (int i = 0; i < missed_plateaus; i++) begin
      void'(add_false_plateau(16, 48));
    end
    start = start_timestamp(index);

    void'(add_descriptor_raw(descriptor_word(pick_onu(0), start - 40, 0, 0, 0, 1), -1, start - 70, ST_NOBURST, 1'b1));
    void'(add_descriptor_raw(descriptor_word(pick_onu(1), start - 30, 0, 0, 0, 1), -1, start - 69, ST_NOBURST, 1'b1));
    d = add_descriptor(index, 4, 68);
    descs[d].status_mask = ST_DONE | ST_ABORT;
    for (int ts = start - 36; ts <= start + 56; ts++) begin
      void'(add_error_descriptor(onus_in_use[ts & 3], 0, 64'h3 << 36, ts, 1'b0));
    end
    drain();

    report = descs[d].report;
    check("search_missed", descs[d].state == D_REPORTED && report[9:8] == 2'd3,
          $sformatf("burst whose capture was pushed out reported %s", hex64(report)));
    check("onu_word_kept", report[58] == entry_before[24] && report[57:34] == entry_before[23:0],
          $sformatf("report %s does not carry the ONU table entry %h", hex64(report), entry_before));
    ring_read(16'h1400 + 4 * onu, entry_after, ok);
    check("onu_word_kept", ok && entry_after[24:0] == entry_before[24:0],
          $sformatf("ONU %0d entry %h became %h after an aborted burst", onu, entry_before, entry_after));
    expect_register("search_missed", 16'h0008, 32'hf, 32'h8);
    ring_write(16'h0008, 32'h7);
    expect_register("sticky_write_zero", 16'h0008, 32'hf, 32'h8);
    ring_write(16'h0008, 32'h8);
    expect_register("status_register", 16'h0008, 32'hf, 32'h0);
    expect_register("plateau_count", 16'h000c, 32'hffff, count_before + 1 + missed_plateaus);
    expect_register("dropped_plateaus", 16'h1004, 32'hffff, dropped_before + 3);
    expect_register("event_overflow", 16'h1008, 32'h1, 32'h1);
    ring_write(16'h1008, 32'h1);
  endtask

  // False plateaus without a descriptor leave captures that no search claims, so the capture of
  // the burst after them is found 1, 2 and then 3 places behind the oldest one.
  task automatic captures_behind_head();
    logic [31:0] dropped_before;
    bit          ok;
    int          index [3];

    ring_read(16'h1004, dropped_before, ok);
    stream_next = 8 * (cycle + 100);
    for (int k = 1; k <= 3; k++) begin
      for (int i = 0; i < k; i++) begin
        void'(add_false_plateau((i == 0) ? 128 : 16, 48));
      end
      index[k - 1] = add_burst(96, pick_onu(k), 0, 2, pick_frequency(60 + k, 250.0), k, 48);
    end
    drain();
    for (int k = 1; k <= 3; k++) begin
      check("capture_behind_head", descs[bursts[index[k - 1]].desc].state == D_REPORTED &&
            descs[bursts[index[k - 1]].desc].report[9:8] == 2'd0,
            $sformatf("burst behind %0d unclaimed captures reported %s", k, hex64(descs[bursts[index[k - 1]].desc].report)));
    end
    expect_register("dropped_plateaus", 16'h1004, 32'hffff, dropped_before + 6);
    expect_register("status_register", 16'h0008, 32'hf, 32'd0);
  endtask

  // The last accepted window is forgotten 2^14 clk_h cycles after it ends, so a descriptor behind
  // it is no longer refused after that.
  task automatic forgotten_window();
    int start;

    start = timestamp_of_edge(cycle) + 30;
    void'(add_descriptor_raw(descriptor_word(onus_in_use[1], start, 4, 0, 0, 1), -1, start - 20, ST_NOBURST, 1'b1));
    drain(0);
    wait_cycles(2 * 16384 + 200);
    void'(add_descriptor_raw(descriptor_word(onus_in_use[2], start - 8, 4, 0, 0, 1), -1, 0, ST_NOBURST, 1'b1));
    drain();
  endtask

  // A no-burst report that falls due while error reports take the report port every cycle
  // must wait for the port, not vanish.
  task automatic retire_behind_errors();
    int start;

    start = timestamp_of_edge(cycle) + 40;
    void'(add_descriptor_raw(descriptor_word(onus_in_use[0], start, 0, 0, 0, 1), -1, start - 30, ST_NOBURST, 1'b1));
    for (int i = 0; i < 12; i++) begin
      void'(add_error_descriptor(onus_in_use[i % 4], start + 20 + i, 64'h3 << 36, start + 3 + i, 1'b1));
    end
    drain();
  endtask

  // Plateaus that arrive while eight queued descriptors retire one by one fill the event queue,
  // and the events beyond its four entries are lost. The retire margin is raised so that the
  // descriptors are still queued when the first plateau arrives.
  task automatic event_queue_overflow();
    logic [31:0] count_before;
    bit          ok;
    int          a0;
    int          first_ts;

    ring_write(16'h1000, 32'd15);
    ring_read(16'h000c, count_before, ok);
    a0 = 8 * (cycle + 80);
    first_ts = frame_index(a0) >>> 4;
    for (int k = 0; k < 8; k++) begin
      void'(add_descriptor_raw(descriptor_word(onus_in_use[k % 4], first_ts - 8 + k, 0, 0, 0, 1), -1, 0, ST_NOBURST, 1'b1));
    end
    stream_next = a0;
    for (int i = 0; i < 12; i++) begin
      void'(add_false_plateau((i == 0) ? 0 : 16, 48));
    end
    drain();
    expect_register("plateau_count", 16'h000c, 32'hffff, count_before + 12);
    expect_register("event_overflow", 16'h1008, 32'h1, 32'd1);
    ring_write(16'h1008, 32'd0);
    expect_register("sticky_write_zero", 16'h1008, 32'h1, 32'd1);
    ring_write(16'h1008, 32'd1);
    expect_register("status_register", 16'h1008, 32'h1, 32'd0);
    ring_write(16'h1000, 32'd8);
  endtask

  // LARGEST DELAY, SHORTEST BURSTS
  task automatic test_largest_delay();
    int onu_a;
    int onu_b;
    int low_epoch;
    int growth;

    require_common();
    require("register_rw");
    require("delay_change");
    require("case_fec");
    require("case_report");
    require("payload_match");
    require("overrun_report");
    require("xcorr_overrun");
    require("plateau_count");
    watchdog_cycles = 30000;
    power_up();
    run_case("r2");
    full_reset(16);
    delay_epoch++;
    load_pilots(0, 0, 16);
    send_strobe(1'b1);
    wait_ring_cycles(ALLOW_RING);
    use_onus(8'h0a, 8'h0b, 8'h0a, 8'h0b);
    onu_a = 8'h0a;
    onu_b = 8'h0b;
    void'(add_burst(64, onu_a, 0, 2, 180.0, 3, 48));
    void'(add_burst(64, onu_b, 0, 2, -170.0, 8, 48));
    drain(40);
    low_epoch = delay_epoch;
    growth = (4096 - shadow_delay_symbols()) / 8;

    set_delay(256);
    expect_register("register_rw", 16'h0004, 32'h1ff, 32'd256);
    for (int i = 0; i < 16; i++) begin
      void'(add_short_burst(0, (i % 2) ? onu_b : onu_a, 1, (i % 2) ? -170.0 + 3.0 * i : 180.0 - 2.0 * i, (5 * i) % 16, 0, 40));
    end
    drain();
    check("delay_change", latency_min.exists(low_epoch) && latency_min.exists(delay_epoch) &&
          latency_min[delay_epoch] - latency_min[low_epoch] >= growth - 4 && latency_min[delay_epoch] - latency_min[low_epoch] <= growth + 4,
          $sformatf("delay grew by %0d clk_dsp cycles, %0d expected",
                    latency_min.exists(delay_epoch) && latency_min.exists(low_epoch) ? latency_min[delay_epoch] - latency_min[low_epoch] : -1,
                    growth));
    overrun_at_tag_ten();
    final_registers(0, 1'b0);
    expect_register("plateau_count", 16'h000c, 32'hffff, count_segments(SEG_BURST) + 1);
    close_test();
  endtask

  // Short bursts at the largest delay keep ten tags busy. The tenth burst's payload opens with a
  // stretch that repeats at the lag, and a descriptor made for its plateau takes tag 10. That
  // coarse word is held behind the payload and the cross-correlator refuses it as too late, so
  // its descriptor must come back as aborted.
  task automatic overrun_at_tag_ten();
    int index;
    int extra;
    int sw;
    int start;
    int d;

    for (int i = 0; i < 10; i++) begin
      if (i < 9) begin
        index = add_short_burst(0, (i % 2) ? 8'h0b : 8'h0a, 1, (i % 2) ? -150.0 + 5.0 * i : 160.0 - 5.0 * i, 0, 0, 40);
      end else begin
        index = add_short_burst(0, 8'h0c, 3, 120.0, 0, 0, 40);
        bursts[index].repeat_every = 96;
        bursts[index].repeat_length = 64;
      end
    end
    sw = find_plateau(payload_start(index) - 8, payload_start(index) + 120, 1'b1);
    start = frame_index(sw) >>> 4;
    check("overrun_plan", sw > payload_start(index) + 16 && sw < payload_start(index) + 90,
          $sformatf("no plateau in the repeating stretch (s_w %0d, payload at %0d)", sw, payload_start(index)));
    d = add_descriptor_raw(descriptor_word(8'h0d, start, 1, 0, 0, 1), -1, start - 30, ST_ABORT, 1'b1);
    for (int i = 0; i < 3; i++) begin
      extra = add_short_burst((i == 0) ? 96 : 0, (i % 2) ? 8'h0b : 8'h0a, 1, 100.0 - 60.0 * i, 7 * i, 0, 40);
    end
    drain();
    check("overrun_report", descs[d].state == D_REPORTED && descs[d].report[9:8] == 2'd3,
          $sformatf("descriptor of the refused burst reported %s", hex64(descs[d].report)));
    expect_register("xcorr_overrun", 16'h0008, 32'hf, 32'h4);
    ring_write(16'h0008, 32'h4);
  endtask

  // CORDIC ENTRY MEETINGS AND THE SHORTEST PREAMBLE
  task automatic test_cordic_meet();
    require_common();
    require("register_rw");
    if (hypotheses == 4 || hypotheses == 16) begin
      require("case_fec");
      require("case_report");
      require("payload_match");
    end
    watchdog_cycles = 9000;
    open_test(16, 8'h01, 8'h02, 8'h03, 8'h04);
    set_delay(256);

    // spacing grows by one symbol per burst
    for (int i = 0; i < 40; i++) begin
      void'(add_short_burst(i, pick_onu(i), 1, pick_frequency(i + 100, 250.0), 0, 0, 40));
    end
    drain(40);

    // shortest preamble at L = 8, its plateau ending early, back to back
    set_delay(32);
    set_lag(0);
    expect_register("register_rw", 16'h0000, 32'h000f_ff73, shadow_dsp_config);
    for (int i = 0; i < 8; i++) begin
      void'(add_short_burst(0, pick_onu(i), 2, (i % 2) ? -550.0 + 10.0 * i : 550.0 - 10.0 * i, 0, 6, 40));
    end
    drain();

    // longest lag
    set_lag(3);
    expect_register("register_rw", 16'h0000, 32'h000f_ff73, shadow_dsp_config);
    for (int i = 0; i < 4; i++) begin
      void'(add_burst(64, pick_onu(i), 0, 2, (i % 2) ? -70.0 + 9.0 * i : 70.0 - 9.0 * i, i, 40));
    end
    drain();
    final_registers(0, 1'b1);
    if (hypotheses == 16) begin
      run_case("r8");
    end
    if (hypotheses == 4) begin
      run_case("lag32");
      run_case("long_plateau");
      run_case("search_edges");
    end
    close_test();
  endtask

  // PILOT REWRITE AND REGISTERS
  task automatic test_pilot_rewrite();
    logic [7:0]  status;
    logic [31:0] rdata;
    bit          seen;
    bit          ok;
    int          last_old;
    int          rewrite_done;

    require_common();
    require("register_reset");
    require("register_rw");
    require("ring_outcome");
    require("ring_pass");
    require("pilot_readback");
    require("ring_cut_frame");
    require("onu_table");
    require("plateau_count");
    require("dropped_plateaus");
    require("status_register");
    watchdog_cycles = 30000;
    power_up();
    wait_ring_cycles(4);
    send_strobe(1'b1);
    wait_ring_cycles(ALLOW_RING);

    // fetch with no read done
    ring_frame(8'd0, 16'h0000, 8'h03, 32'd0, status, rdata, seen);
    check("register_rw", seen && status == 8'h03 && rdata == 32'd0, $sformatf("first fetch status %h data %h", status, rdata));
    check_reset_values();

    // unmapped addresses
    ring_access(16'h0010, 8'h02, 32'd0, EXPECT_REFUSE, ok);
    ring_access(16'h0800, 8'h01, 32'd0, EXPECT_REFUSE, ok);
    ring_access(16'h100c, 8'h02, 32'd0, EXPECT_REFUSE, ok);
    ring_access(16'h1800, 8'h02, 32'd0, EXPECT_REFUSE, ok);
    ring_access(16'h2000, 8'h01, 32'd0, EXPECT_REFUSE, ok);
    ring_access(16'hfffc, 8'h02, 32'd0, EXPECT_REFUSE, ok);

    // writes, masks, sticky and read-only registers
    expect_register("register_rw", 16'h0006, 32'h1ff, 32'd80);
    ring_write(16'h0000, 32'hfff0_a561);
    expect_register("register_rw", 16'h0000, 32'h000f_ff73, 32'h0000_a561);
    ring_write(16'h0004, 32'd300);
    expect_register("register_rw", 16'h0004, 32'h1ff, 32'd300);
    ring_write(16'h1000, 32'd12);
    expect_register("register_rw", 16'h1000, 32'hf, 32'd12);
    ring_write(16'h0008, 32'hf);
    expect_register("register_rw", 16'h0008, 32'hf, 32'd0);
    ring_write(16'h1008, 32'h1);
    expect_register("register_rw", 16'h1008, 32'h1, 32'd0);
    ring_write(16'h000c, 32'h1234);
    expect_register("register_rw", 16'h000c, 32'hffff, 32'd0);
    ring_write(16'h1004, 32'h1234);
    expect_register("register_rw", 16'h1004, 32'hffff, 32'd0);
    ring_write(16'h0000, 32'h0000_4051);
    ring_write(16'h0004, 32'd80);
    ring_write(16'h1000, 32'd8);

    // frames for other nodes and a no-operation command change nothing
    ring_pass_frame(8'd1);
    ring_pass_frame(8'd2);
    ring_pass_frame(8'hff);
    ring_frame(8'd0, 16'h0000, 8'h00, 32'hffff_ffff, status, rdata, seen);
    check("register_rw", seen && status[3:0] == 4'h0 && !status[4], $sformatf("no-operation status %h", status));
    expect_register("register_rw", 16'h0000, 32'h000f_ff73, 32'h0000_4051);

    // a write frame cut short by the next frame leaves the node usable
    ring_cut_write(16'h1000, 32'd5, rdata, ok);
    check("ring_cut_frame", ok && (rdata[3:0] == 4'd8 || rdata[3:0] == 4'd5), $sformatf("read after a cut frame gave %h", rdata));
    ring_write(16'h1000, 32'd8);
    expect_register("register_rw", 16'h1000, 32'hf, 32'd8);

    // pilot memory and ONU table over the ring
    load_pilots(0, 0, 16);
    load_pilots(0, 240, 16);
    ring_read(16'h0400 + 4 * 3, rdata, ok);
    check("pilot_readback", ok && rdata == pilot_image[0][3], $sformatf("pilot word 3 reads %h", rdata));
    ring_read(16'h0400 + 4 * 243, rdata, ok);
    check("pilot_readback", ok && rdata == pilot_image[0][243], $sformatf("pilot word 243 reads %h", rdata));
    use_onus(8'h71, 8'h82, 8'h93, 8'ha4);
    ring_write(16'h1400 + 4 * 8'h77, 32'h0112_3456);
    ring_read(16'h1400 + 4 * 8'h77, rdata, ok);
    check("onu_table", ok && rdata[24:0] == 25'h112_3456, $sformatf("ONU entry 0x77 reads %h", rdata));

    // traffic on both slots, then a rewrite of slot 15 while slot 0 is in use
    void'(add_burst_slot(64, pick_onu(0), 0, 4, pick_frequency(0, 250.0), 15, 0));
    void'(add_burst_slot(64, pick_onu(1), 0, 4, pick_frequency(1, 250.0), 0, 0));
    last_old = add_burst_slot(64, pick_onu(2), 0, 4, pick_frequency(2, 250.0), 15, 0);
    void'(add_burst_slot(64, pick_onu(3), 0, 4, pick_frequency(3, 250.0), 0, 0));
    wait_report(bursts[last_old].desc);
    for (int i = 4; i < 28; i++) begin
      void'(add_burst_slot(32, pick_onu(i), 0, 12, pick_frequency(i, 250.0), 0, 0));
    end
    load_pilots(1, 240, 16);
    rewrite_done = cycle;
    ring_read(16'h0400 + 4 * 250, rdata, ok);
    check("pilot_readback", ok && rdata == pilot_image[1][250], $sformatf("rewritten pilot word 250 reads %h", rdata));
    check("pilot_rewrite_in_traffic", rewrite_done < (segment_end(27) >>> 3) + (shadow_delay_symbols() >>> 3),
          $sformatf("the rewrite finished at cycle %0d, after the traffic", rewrite_done));
    void'(add_burst_slot(64, pick_onu(28), 0, 4, pick_frequency(28, 250.0), 15, 1));
    void'(add_burst_slot(64, pick_onu(29), 0, 4, pick_frequency(29, 250.0), 15, 1));
    drain();
    begin
      int d;

      d = bursts[bursts.size() - 1].desc;
      ring_read(16'h1400 + 4 * descs[d].onu, rdata, ok);
      check("onu_table", ok && rdata[24:0] == {1'b1, descs[d].report[33:10]},
            $sformatf("ONU entry %0d reads %h after its report %s", descs[d].onu, rdata, hex64(descs[d].report)));
    end
    final_registers(0, 1'b1);
    close_test();
  endtask

  // POLARIZATIONS IN OPPOSITE PHASE
  task automatic test_polarization();
    int codes [6];
    int index;

    require_common();
    require("rpt_hold");
    require("case_fec");
    require("case_report");
    require("payload_match");
    watchdog_cycles = 40000;
    power_up();
    run_case("xy_opposite");
    full_reset(16);
    load_pilots(0, 0, 64);
    send_strobe(1'b1);
    wait_ring_cycles(ALLOW_RING);
    use_onus(8'hc1, 8'hc2, 8'hc3, 8'hc4);
    codes = '{0, 1, 2, 1, 0, 2};
    rpt_ready_mode = 2;
    for (int i = 0; i < 6; i++) begin
      index = add_burst(32, pick_onu(i), codes[i], 4 + i, pick_frequency(i + 20, 250.0), (7 * i) % 16, 48);
      bursts[index].phase_y = bursts[index].phase_x + PI;
    end
    drain();
    final_registers(0, 1'b1);
    close_test();
  endtask

  // INVALID BEATS
  task automatic test_valid_gaps();
    int index;
    int first_payload_beat;
    int end_beat;

    require_common();
    require("fec_zero_symbols");
    require("case_fec");
    require("case_report");
    require("payload_match");
    watchdog_cycles = 40000;
    power_up();
    run_case("np512");
    full_reset(16);
    load_pilots(0, 0, 16);
    send_strobe(1'b1);
    wait_ring_cycles(ALLOW_RING);
    use_onus(8'hd1, 8'hd2, 8'hd3, 8'hd4);
    void'(add_burst(64, pick_onu(0), 0, 4, pick_frequency(0, 250.0), 1, 48));

    // invalid beats in the middle of a payload
    index = add_burst(64, pick_onu(1), 0, 8, pick_frequency(1, 250.0), 6, 48);
    first_payload_beat = payload_start(index) >>> 3;
    invalid_low.push_back(first_payload_beat + 9);
    invalid_high.push_back(first_payload_beat + 10);

    // invalid beats in the gap after the pilots
    index = add_burst(64, pick_onu(2), 0, 4, pick_frequency(2, 250.0), 12, 48);
    invalid_low.push_back((payload_start(index) >>> 3) - 20);
    invalid_high.push_back((payload_start(index) >>> 3) - 12);

    // payload ending on the first beat of a buffer word
    end_beat = frame_index(stream_next + 64 + minimum_preamble(lag_code_now) + 16 + 128 + 192 + 128 - 1) >>> 3;
    index = add_burst(64 + ((end_beat % 2 != 0) ? 8 : 0), pick_onu(3), 0, 4, pick_frequency(3, 250.0), 0, 48);
    end_beat = frame_index(segment_end(index)) >>> 3;
    check("valid_gaps_plan", end_beat % 2 == 0, "payload does not end on the first beat of a word");

    // payload near full scale, where the rounding stage saturates; with Y 45 degrees from X,
    // one of the two lands near an axis after derotation, whatever the carrier phase
    index = new_burst(64, pick_onu(0), 0, 4, pick_frequency(7, 150.0), 3);
    bursts[index].amp = 120.0;
    bursts[index].phase_y = bursts[index].phase_x + PI / 4.0;
    bursts[index].payload_required = 1'b1;
    bursts[index].payload_allowed = 1'b1;
    plan_burst(index);
    void'(add_descriptor(index, 4, 48));

    // tail sent with i_eq_valid low, then nothing
    index = add_burst(256, pick_onu(4), 0, 6, pick_frequency(4, 250.0), 5, 48);
    invalid_low.push_back((payload_start(index) + 32 * 4) >>> 3);
    invalid_high.push_back((segment_end(index) >>> 3) + 400);
    drain();
    final_registers(0, 1'b1);
    close_test();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "reset_dsp": test_reset_dsp();
      "reset_h": test_reset_h();
      "reset_q": test_reset_q();
      "reset_ring": test_reset_ring();
      "all_resets": test_all_resets();
      "pairing": test_pairing();
      "largest_delay": test_largest_delay();
      "cordic_meet": test_cordic_meet();
      "pilot_rewrite": test_pilot_rewrite();
      "polarization": test_polarization();
      "valid_gaps": test_valid_gaps();
      default: begin
        check("test_name", 1'b0, $sformatf("unknown test %s", test_name));
      end
    endcase
    if (!finished) begin
      finished = 1'b1;
      summary();
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("hypotheses=%d", hypotheses));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("payload_shift=%d", payload_shift));
    void'($value$plusargs("missed_plateaus=%d", missed_plateaus));
    keep_going = $test$plusargs("keep_going");
    verbose = $test$plusargs("verbose");
    make_pilot_images();
    run_test();
  end

endmodule
