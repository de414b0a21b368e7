// Pilot search that places each burst's pilots to the symbol ahead of the hypothesis bank.
module cfo_search (
  input  logic        clk_dsp,
  input  logic        reset_dsp_search,
  input  logic        h_phase,
  input  logic [19:0] beat_time,           // beat time of in_signs
  input  logic [31:0] in_signs,
  input  logic        ev_valid,
  input  logic [22:0] ev_pos,
  input  logic        sq_valid,
  input  logic [3:0]  sq_index,
  input  logic [22:0] sq_pos,
  input  logic [3:0]  sq_slot,
  output logic        sq_done,
  output logic [3:0]  sq_done_index,
  output logic [22:0] sq_done_pos,
  output logic        sq_missed,
  output logic        search_pilot_req,
  output logic [7:0]  search_pilot_addr,
  input  logic        search_pilot_grant,
  input  logic [31:0] search_pilot_rdata,  // word of a grant two cycles earlier
  output logic        search_missed
);

  localparam int HISTORY = 14;    // beats from in_signs to the capture tap
  localparam int CAPTURES = 4;
  localparam int LAGS = 20;       // lags -8 to +11

  // Quadrant 0 to 3 of the sign pair {Q, I}, where 1 is negative.
  function automatic logic [1:0] quadrant(input logic [1:0] signs);
    return {signs[1], signs[0] ^ signs[1]};
  endfunction

  // Phase steps of 8 symbols, 4 bits a symbol, from their signs and those of the symbol before.
  function automatic logic [31:0] phase_steps(input logic [31:0] signs, input logic [3:0] previous);
    logic [35:0] joined;
    joined = {signs, previous};
    for (int symbol = 0; symbol < 8; symbol++) begin
      for (int pol = 0; pol < 2; pol++) begin
        phase_steps[4 * symbol + 2 * pol +: 2] = quadrant(joined[4 * symbol + 4 + 2 * pol +: 2])
                                                 - quadrant(joined[4 * symbol + 2 * pol +: 2]);
      end
    end
  endfunction

  function automatic logic [5:0] ones(input logic [31:0] bits);
    ones = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      ones = ones + 6'(bits[bit_index]);
    end
  endfunction

  // SIGN HISTORY

  // The plateau event is taken 9 or 10 beats after the beat of its run end, and its window
  // begins 1 to 3 beats before that beat, so the window's first beat reaches the tap 1 to 4
  // cycles after the event is taken.
  // Every second stage of this line and of the capture rings holds the complement, so that
  // each stage takes the inverted output of the one before and needs no inverter.
  logic [31:0] history [HISTORY];
  logic [31:0] tap_signs;
  logic [3:0]  tap_before;        // last symbol of the beat ahead of the tap
  logic [31:0] tap_steps;

  always_ff @(posedge clk_dsp) begin
    history[0] <= in_signs;
    for (int beat = 1; beat < HISTORY; beat++) begin
      history[beat] <= ~history[beat - 1];
    end
    tap_before <= tap_signs[31:28];
  end

  assign tap_signs = (HISTORY % 2 == 0) ? ~history[HISTORY - 1] : history[HISTORY - 1];
  assign tap_steps = phase_steps(tap_signs, tap_before);

  // CAPTURE QUEUE

  // Each capture is a ring of 8 beats of phase steps that turns every cycle. It fills from
  // the tap while its timer runs from 8 down to 1 and then holds beat 0 in its last slot
  // whenever turn equals its phase. A ring that holds no capture is filled with zero steps,
  // which leaves its stages still.
  logic [2:0]  turn;
  logic [31:0] ring [CAPTURES][8];
  logic [22:0] capture_pos [CAPTURES];
  logic [3:0]  capture_timer [CAPTURES];
  logic [2:0]  capture_phase [CAPTURES];
  logic [1:0]  head;                      // oldest capture
  logic [2:0]  count;
  logic [1:0]  tail;
  logic        take;
  logic [19:0] window_beat;
  logic [3:0]  fill_delay;
  logic        drop;
  logic [1:0]  match_entry;
  logic [1:0]  match_age;
  logic [1:0]  read_entry;
  logic        reading;

  assign take = ev_valid && h_phase && !reset_dsp_search;
  assign tail = head + count[1:0];
  assign window_beat = 20'((ev_pos - 23'd8) >> 3);
  assign fill_delay = 4'(window_beat - beat_time + 20'(HISTORY));

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_search) begin
      turn <= '0;
    end else begin
      turn <= turn + 3'd1;
    end
  end

  // A capture into a full queue drops the oldest. A match drops its capture and every older one.
  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_search) begin
      head <= '0;
      count <= '0;
    end else if (take) begin
      if (count == 3'(CAPTURES)) begin
        head <= head + 2'd1;
      end else begin
        count <= count + 3'd1;
      end
    end else if (drop) begin
      head <= match_entry + 2'd1;
      count <= count - 3'(match_age) - 3'd1;
    end
  end

  for (genvar entry = 0; entry < CAPTURES; entry++) begin : g_capture
    logic filling;
    logic keeping;

    assign filling = capture_timer[entry] != '0 && capture_timer[entry] <= 4'd8;
    assign keeping = 3'(2'(2'(entry) - head)) < count || (reading && read_entry == 2'(entry));

    always_ff @(posedge clk_dsp) begin
      if (reset_dsp_search) begin
        capture_timer[entry] <= '0;
      end else if (take && tail == 2'(entry)) begin
        capture_timer[entry] <= fill_delay + 4'd7;
      end else if (capture_timer[entry] != '0) begin
        capture_timer[entry] <= capture_timer[entry] - 4'd1;
      end
    end

    // Beat 0 enters the ring fill_delay cycles after the take and is in the last slot 8 cycles
    // later, when turn has come back to its value at entry.
    always_ff @(posedge clk_dsp) begin
      if (take && tail == 2'(entry)) begin
        capture_pos[entry] <= ev_pos;
        capture_phase[entry] <= turn + fill_delay[2:0];
      end
    end

    always_ff @(posedge clk_dsp) begin
      if (filling) begin
        ring[entry][0] <= tap_steps;
      end else begin
        ring[entry][0] <= keeping ? ~ring[entry][7] : '0;
      end
      for (int slot = 1; slot < 8; slot++) begin
        ring[entry][slot] <= ~ring[entry][slot - 1];
      end
    end
  end

  // SEARCH CONTROL

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] GATHER = 3'd2;
  localparam logic [2:0] CORRELATE = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] DONE = 3'd5;

  logic [2:0]  state;
  logic [3:0]  target_index;
  logic [22:0] target_pos;
  logic [3:0]  target_slot;
  logic        lookup_now;
  logic        match_found;
  logic [3:0]  load_left;
  logic [2:0]  rotate_left;
  logic [2:0]  slide_left;
  logic        window_ready;
  logic [2:0]  read_count;
  logic [2:0]  arrived_count;
  logic [1:0]  grant_delay;
  logic        pilot_arrival;
  logic        pilots_ready;
  logic [4:0]  lag_count;
  logic        drain_last;
  logic [4:0]  best_lag;

  always_ff @(posedge clk_dsp) begin
    if (state == IDLE) begin
      target_index <= sq_index;
      target_pos <= sq_pos;
      target_slot <= sq_slot;
    end
  end

  // Captures are taken only in cycles that end with a clk_h edge and looked up only in the
  // others, so a take and a drop never meet.
  assign lookup_now = state == LOOKUP && !h_phase;

  always_comb begin
    match_found = 1'b0;
    match_entry = '0;
    match_age = '0;
    for (int age = CAPTURES - 1; age >= 0; age--) begin
      if (3'(age) < count && capture_pos[2'(head + 2'(age))] == target_pos) begin
        match_found = 1'b1;
        match_entry = 2'(head + 2'(age));
        match_age = 2'(age);
      end
    end
  end

  assign drop = lookup_now && match_found;
  assign window_ready = load_left == '0 && rotate_left == '0 && slide_left == '0;
  assign pilots_ready = arrived_count == 3'd4 || (arrived_count == 3'd3 && pilot_arrival);

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_search) begin
      state <= IDLE;
      lag_count <= '0;
      drain_last <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (sq_valid) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (lookup_now) begin
            state <= match_found ? GATHER : DONE;
          end
        end
        GATHER: begin
          if (window_ready && pilots_ready) begin
            state <= CORRELATE;
            lag_count <= '0;
          end
        end
        CORRELATE: begin
          lag_count <= lag_count + 5'd1;
          if (lag_count == 5'(LAGS - 1)) begin
            state <= DRAIN;
            drain_last <= 1'b0;
          end
        end
        DRAIN: begin
          drain_last <= 1'b1;
          if (drain_last) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // WINDOW GATHERING

  // The matched ring is read from whatever beat is in its last slot, so its 8 beats are
  // copied in the cycles right after the lookup, before a new capture can refill that ring.
  // The copy is then turned until beat 0 is at the bottom and slid to the window's first symbol.
  logic [255:0] window;           // phase steps, symbol p in bits 4p+3:4p
  logic [31:0]  ring_out;

  assign ring_out = ~ring[read_entry][7];
  assign reading = load_left != '0;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_search) begin
      load_left <= '0;
      rotate_left <= '0;
      slide_left <= '0;
    end else if (drop) begin
      load_left <= 4'd8;
      rotate_left <= capture_phase[match_entry] - turn - 3'd1;
      slide_left <= target_pos[2:0];
    end else if (load_left != '0) begin
      load_left <= load_left - 4'd1;
    end else if (rotate_left != '0) begin
      rotate_left <= rotate_left - 3'd1;
    end else if (slide_left != '0) begin
      slide_left <= slide_left - 3'd1;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (drop) begin
      read_entry <= match_entry;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (load_left != '0) begin
      window <= {ring_out, window[255:32]};
    end else if (rotate_left != '0) begin
      window <= {window[31:0], window[255:32]};
    end else if (slide_left != '0 || state == CORRELATE) begin
      window <= {4'd0, window[255:4]};
    end
  end

  // PILOT READS

  logic [31:0] pilot_steps [4];   // g(k) of pilot word w, symbol m at bits 4m+3:4m
  logic [3:0]  pilot_before;      // last symbol of the previous word

  assign search_pilot_req = state == GATHER && read_count != 3'd4;
  assign search_pilot_addr = {target_slot, 2'b00, read_count[1:0]};
  assign pilot_arrival = grant_delay[1];

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_search) begin
      read_count <= '0;
      arrived_count <= '0;
      grant_delay <= '0;
    end else begin
      grant_delay <= {grant_delay[0], search_pilot_req && search_pilot_grant};
      if (drop) begin
        read_count <= '0;
        arrived_count <= '0;
      end else begin
        if (search_pilot_req && search_pilot_grant) begin
          read_count <= read_count + 3'd1;
        end
        if (pilot_arrival) begin
          arrived_count <= arrived_count + 3'd1;
        end
      end
    end
  end

  // The step of word 0's first symbol has no use, so pilot_before is not cleared.
  always_ff @(posedge clk_dsp) begin
    if (pilot_arrival) begin
      pilot_steps[3] <= phase_steps(search_pilot_rdata, pilot_before);
      for (int word = 0; word < 3; word++) begin
        pilot_steps[word] <= pilot_steps[word + 1];
      end
      pilot_before <= search_pilot_rdata[31:28];
    end
  end

  // CORRELATION

  // Each unit j^(d - g) adds to Re S + Im S the value 1 - 2 b1 and to Re S - Im S the value
  // 1 - 2 (b1 ^ b0), with b1 b0 the bits of d - g, so two bit counts per lag give both
  // sums and |Re S| + |Im S| = max(|Re S + Im S|, |Re S - Im S|) = 2 max(|31 - P1|, |31 - Px|).
  logic [127:0] pilot_flat;
  logic [61:0]  sign_bits;
  logic [61:0]  cross_bits;
  logic [4:0]   sign_low;
  logic [5:0]   sign_high;
  logic [4:0]   cross_low;
  logic [5:0]   cross_high;
  logic         count_valid;
  logic [4:0]   count_lag;

  assign pilot_flat = {pilot_steps[3], pilot_steps[2], pilot_steps[1], pilot_steps[0]};

  always_comb begin
    for (int step = 1; step < 32; step++) begin
      for (int pol = 0; pol < 2; pol++) begin
        logic [1:0] difference;
        difference = window[4 * step + 2 * pol +: 2] - pilot_flat[4 * step + 2 * pol +: 2];
        sign_bits[2 * (step - 1) + pol] = difference[1];
        cross_bits[2 * (step - 1) + pol] = difference[1] ^ difference[0];
      end
    end
  end

  // Steps 1 to 15 and 16 to 31 are counted apart, and added in the next cycle.
  always_ff @(posedge clk_dsp) begin
    sign_low <= 5'(ones({2'b00, sign_bits[29:0]}));
    sign_high <= ones(sign_bits[61:30]);
    cross_low <= 5'(ones({2'b00, cross_bits[29:0]}));
    cross_high <= ones(cross_bits[61:30]);
    count_lag <= lag_count;
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_search) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= state == CORRELATE;
    end
  end

  // COMPARE

  logic [5:0] sign_count;
  logic [5:0] cross_count;
  logic [4:0] sign_distance;
  logic [4:0] cross_distance;
  logic [4:0] metric;
  logic [4:0] best_metric;

  assign sign_count = 6'(sign_low) + sign_high;
  assign cross_count = 6'(cross_low) + cross_high;
  assign sign_distance = sign_count > 6'd31 ? 5'(sign_count - 6'd31) : 5'(6'd31 - sign_count);
  assign cross_distance = cross_count > 6'd31 ? 5'(cross_count - 6'd31) : 5'(6'd31 - cross_count);
  assign metric = sign_distance > cross_distance ? sign_distance : cross_distance;

  // The lowest lag wins a tie.
  always_ff @(posedge clk_dsp) begin
    if (count_valid && (count_lag == '0 || metric > best_metric)) begin
      best_metric <= metric;
      best_lag <= count_lag;
    end
  end

  // RESULT

  always_ff @(posedge clk_dsp) begin
    if (lookup_now && !match_found) begin
      sq_done_pos <= target_pos;
      sq_missed <= 1'b1;
    end else if (state == DRAIN && drain_last) begin
      sq_done_pos <= target_pos + 23'(best_lag) - 23'd8;
      sq_missed <= 1'b0;
    end
  end

  assign sq_done = state == DONE;
  assign sq_done_index = target_index;
  assign search_missed = sq_done && sq_missed;

  // CHECKS

  capture_complete_at_match: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp_search !== 1'b0)
    drop |-> capture_timer[match_entry] == '0
  ) else $error("pilot search matched a capture that was still filling");

  pilot_words_in_order: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp_search !== 1'b0)
    pilot_arrival |-> state == GATHER && arrived_count < read_count
  ) else $error("pilot word arrived outside the search's reads");

endmodule
