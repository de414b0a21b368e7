--- a/tb/cfo_tb_bound_tests.svh
+++ b/tb/cfo_tb_bound_tests.svh
@@ -0,0 +1,338 @@
+  // COARSE WORD BEHIND A DECIDED BURST
+
+  localparam int BOUND_A_PREAMBLE = 65;
+  localparam int BOUND_B_AT = 546;          // B's first symbol after A's
+  localparam int BOUND_PERIOD = 1280;       // symbols from one round's A to the next
+
+  logic [767:0] bound_words [int];          // FEC words by the clk_dsp edge that takes them
+  bit           bound_recording = 1'b0;
+  bit           bound_pilots = 1'b0;
+
+  always @(negedge clk_dsp) begin
+    if (bound_recording && q_edge_after && o_fec_valid === 1'b1) begin
+      bound_words[cycle + 1] = o_fec_data;
+    end
+  end
+
+  // A's first symbol at 1 modulo 64 in the frame, plus shift
+  function automatic int bound_start(int lead, int shift);
+    int origin;
+
+    origin = 8 * (strobe_edge + 1);
+    return origin + 64 * ((8 * (cycle + lead) - origin) / 64 + 1) + 1 + shift;
+  endfunction
+
+  // The draw comes from variant, so a round is the same in every run that holds it.
+  function automatic void redraw(int index, int variant, real freq_mhz);
+    bursts[index].seed = hash(seed, 32'hb0b4, variant);
+    bursts[index].phase_x = 2.0 * PI * uniform(bursts[index].seed, 7, 1);
+    bursts[index].phase_y = 2.0 * PI * uniform(bursts[index].seed, 7, 2);
+    bursts[index].freq = freq_mhz * 1.0e6 / SYMBOL_RATE;
+  endfunction
+
+  // Effect beat before any bound
+  function automatic int natural_effect(int sr);
+    return (frame_index(sr) - hypotheses - 8) >>> 3;
+  endfunction
+
+  function automatic int last_pilot_beat(int index);
+    return frame_index(pilot_start(index) + pilots_of(bursts[index].np_code) - 1) >>> 3;
+  endfunction
+
+  // A: Np = 512 at slot 10, 9 payload words
+  function automatic int add_bound_host(int a0, int variant, real span_mhz);
+    int a;
+
+    stream_next = a0;
+    a = new_burst(0, 8'h04, 2, 9, 0.0, 0);
+    redraw(a, 2 * variant, pick_frequency(700 + variant, span_mhz));
+    bursts[a].slot = 10;
+    bursts[a].payload_required = 1'b1;
+    bursts[a].payload_allowed = 1'b1;
+    bursts[a].residual_check = 1'b1;
+    return a;
+  endfunction
+
+  // B (Np = 128 at slot 6) starts on A's last 31 pilot symbols. Its stream ends before A's
+  // payload, so A's symbols do not depend on B's preamble length, and B's descriptor alone makes
+  // the round A with B or A alone.
+  task automatic add_bound_round(int a0, int b_preamble, bit paired, int variant, output int a, output int b);
+    int d;
+
+    a = add_bound_host(a0, variant, 250.0);
+    bursts[a].pre_len = BOUND_A_PREAMBLE;
+    plan_burst(a);
+    void'(add_descriptor(a, 4, 150));
+
+    stream_next = a0 + BOUND_B_AT;
+    b = new_burst(0, 8'h05, 0, 1, 0.0, 0);
+    redraw(b, 2 * variant + 1, pick_frequency(800 + variant, 250.0));
+    bursts[b].pre_len = b_preamble;
+    bursts[b].slot = 6;
+    bursts[b].cut_allowed = 1'b1;
+    bursts[b].last = pilot_start(b) + pilots_of(0) - 1;
+    if (bursts[b].last >= payload_start(a)) begin
+      bursts[b].last = payload_start(a) - 1;
+    end
+    bursts[b].predicted_sw = predict_sw(b);
+    bursts[b].predicted_sr = (bursts[b].predicted_sw == -100000) ? -100000 : predict_sr(b, bursts[b].predicted_sw);
+    if (paired) begin
+      d = add_descriptor(b, 4, 100);
+      descs[d].burst = -1;
+      descs[d].status_mask = ST_DONE | ST_ABORT;
+    end
+    stream_next = a0 + BOUND_PERIOD;
+  endtask
+
+  // B's effect beat `beats` after A's last pilot, at the first phase from `phase` that the search places
+  task automatic add_bound_sweep_round(int a0, int beats, int phase, int variant, output int a, output int b);
+    int target;
+    int start;
+
+    target = (frame_index(a0 + BOUND_A_PREAMBLE + pilots_of(2) - 1) >>> 3) + beats;
+    for (int k = 0; k < 8; k++) begin
+      start = 8 * (strobe_edge + 1) + 8 * target + hypotheses + 8 + (phase + k) % 8;
+      add_bound_round(a0, start - a0 - BOUND_B_AT, 1'b1, variant, a, b);
+      if (bursts[b].predicted_sr == pilot_start(b) || k == 7) begin
+        break;
+      end
+      void'(descs.pop_back());
+      void'(descs.pop_back());
+      void'(bursts.pop_back());
+      void'(bursts.pop_back());
+    end
+    check("bound_plan", bursts[b].predicted_sr == pilot_start(b) && natural_effect(bursts[b].predicted_sr) == target,
+          $sformatf("B's search gives s_r %0d for pilots at %0d, effect beat %0d for %0d", frame_index(bursts[b].predicted_sr),
+                    frame_index(pilot_start(b)), natural_effect(bursts[b].predicted_sr), target));
+  endtask
+
+  // A's payload and report against A alone
+  task automatic compare_alone(int alone, int index, string name);
+    logic [767:0] expected;
+    logic [767:0] seen;
+    logic [63:0]  report;
+    logic [63:0]  report_alone;
+    int           lane;
+
+    // report
+    wait_report(bursts[alone].desc);
+    wait_report(bursts[index].desc);
+    report = descs[bursts[index].desc].report;
+    report_alone = descs[bursts[alone].desc].report;
+    check("bound_report", report[9:8] == 2'd0 && report[33:10] == report_alone[33:10] && report[62:59] == report_alone[62:59],
+          $sformatf("%s: A reported %s, and %s without B", name, hex64(report), hex64(report_alone)));
+
+    // payload, word by word
+    while (!bursts[index].ended || !bursts[alone].ended) begin
+      @(negedge clk_dsp);
+    end
+    check("bound_payload", bursts[alone].words == bursts[alone].length && bursts[index].words == bursts[index].length,
+          $sformatf("%s: A left %0d words, and %0d without B", name, bursts[index].words, bursts[alone].words));
+    for (int j = 0; j < bursts[index].length; j++) begin
+      if (!bound_words.exists(bursts[alone].sob_edge + 4 * j) || !bound_words.exists(bursts[index].sob_edge + 4 * j)) begin
+        check("bound_payload", 1'b0, $sformatf("%s: A's word %0d was not recorded", name, j));
+        return;
+      end
+      expected = bound_words[bursts[alone].sob_edge + 4 * j];
+      seen = bound_words[bursts[index].sob_edge + 4 * j];
+      if (seen != expected) begin
+        lane = 0;
+        while (seen[24 * lane +: 24] == expected[24 * lane +: 24]) begin
+          lane++;
+        end
+        check("bound_payload", 1'b0, $sformatf("%s: onu %0d word %0d lane %0d is %06h, and %06h without B", name,
+                                               bursts[index].onu, j, lane, seen[24 * lane +: 24], expected[24 * lane +: 24]));
+        return;
+      end
+    end
+    check("bound_payload", 1'b1, "");
+  endtask
+
+  // Loaded once a run, since resets keep the pilot memory
+  task automatic load_bound_pilots();
+    if (!bound_pilots) begin
+      load_pilots(0, 96, 4);
+      load_pilots(0, 160, 64);
+      bound_pilots = 1'b1;
+    end
+  endtask
+
+  // B's refusal sets xcorr_overrun, and a search that false plateaus push out sets search_missed.
+  task automatic close_bound_case(logic [31:0] mask);
+    drain(40);
+    bound_recording = 1'b0;
+    bound_words.delete();
+    expect_register("status_register", 16'h0008, mask, 32'h0);
+    ring_write(16'h0008, 32'hf);
+  endtask
+
+  // B TWO BEATS AFTER A'S PILOTS
+
+  // A decided before B's natural effect beat
+  task automatic bound_after_decision();
+    int a [2];
+    int b [2];
+    int a0;
+
+    watchdog_cycles = cycle + 20000;
+    load_bound_pilots();
+    drain(40);
+    a0 = bound_start(400, 0);
+    add_bound_round(a0, 64, 1'b0, 0, a[0], b[0]);
+    add_bound_round(a0 + BOUND_PERIOD, 64, 1'b1, 0, a[1], b[1]);
+    check("bound_plan", natural_effect(bursts[b[1]].predicted_sr) == last_pilot_beat(a[1]) + 2,
+          $sformatf("B's effect beat %0d, A's last pilot in beat %0d", natural_effect(bursts[b[1]].predicted_sr),
+                    last_pilot_beat(a[1])));
+    bound_recording = 1'b1;
+    compare_alone(a[0], a[1], "B's effect beat 2 after A's last pilot");
+    close_bound_case(32'ha);
+  endtask
+
+  // SWEEP OF B'S EFFECT BEAT
+
+  // B's natural effect beat runs over the 16 beats after A's last pilot symbol, at two symbols of
+  // each beat. A stands at two places in its beat, which move its decision against the read beat.
+  // B's preamble over A's last 31 pilot symbols moves A's word by up to 0.7 MHz at some draws,
+  // beyond the report check's 0.4 MHz at Np = 512, so each place takes a draw that stays within it.
+  int bound_shifts [$] = '{0, 7};
+  int bound_draws [$] = '{0, 7};
+  int bound_phases [$] = '{0, 5};
+
+  task automatic bound_sweep();
+    int alone;
+    int a;
+    int b;
+    int a0;
+    int rounds [$];
+
+    load_bound_pilots();
+    foreach (bound_shifts[p]) begin
+      watchdog_cycles = cycle + 20000;
+      drain(40);
+
+      // A alone
+      a0 = bound_start(400, bound_shifts[p]);
+      add_bound_round(a0, 64, 1'b0, bound_draws[p], alone, b);
+
+      // rounds with B
+      rounds.delete();
+      for (int beats = 1; beats <= 16; beats++) begin
+        foreach (bound_phases[k]) begin
+          a0 += BOUND_PERIOD;
+          add_bound_sweep_round(a0, beats, bound_phases[k], bound_draws[p], a, b);
+          rounds.push_back(a);
+        end
+      end
+
+      // judge
+      bound_recording = 1'b1;
+      foreach (rounds[r]) begin
+        compare_alone(alone, rounds[r], $sformatf("A moved by %0d symbols, B's effect beat %0d after A's last pilot", bound_shifts[p],
+                                                  r / bound_phases.size() + 1));
+      end
+      close_bound_case(32'ha);
+    end
+  endtask
+
+  // PLATEAU IN A GUARD AT LAG 32 AND THRESHOLD 1
+
+  // At threshold 1 random symbols give a plateau every 50 to 100 symbols. B is a descriptor of
+  // Np = 128 whose window of one clk_h cycle holds such a plateau in A's guard, with its natural
+  // effect beat 1 to 5 beats after A's last pilot symbol. Each beat needs its own draw of A, and
+  // so its own round of A alone. B's search may miss, since later plateaus can push its capture out.
+  localparam logic [31:0] GUARD_CONFIG = (32'd47 << 8) | (32'd1 << 4) | 32'd2;
+
+  // Guard plateau at the given beat, alone in its clk_h cycle
+  function automatic int guard_plateau(int a, int beats);
+    int threshold;
+    int first;
+    int sw;
+    int found;
+    int ends [$];
+
+    // Plateaus from 250 symbols before A's guard. The first one found can follow a run that the
+    // scan joined late, so it is true but may have missed one before it, and is not taken.
+    threshold = (shadow_dsp_config[6:4] == 0) ? 1 : shadow_dsp_config[6:4];
+    first = pilot_start(a) + pilots_of(2) - 250;
+    sw = find_plateau(first, payload_start(a) + 32, 1'b1);
+    while (sw != -100000) begin
+      ends.push_back(sw);
+      first = sw + 16 - 2 * threshold - 15;
+      sw = find_plateau(first, payload_start(a) + 32, 1'b1);
+    end
+
+    found = -100000;
+    foreach (ends[i]) begin
+      if (i > 0 && ends[i] > pilot_start(a) + pilots_of(2) - 16 &&
+          natural_effect(predict_sr(a, ends[i])) == last_pilot_beat(a) + beats &&
+          frame_index(ends[i - 1]) >>> 4 != frame_index(ends[i]) >>> 4 &&
+          (i + 1 == ends.size() || frame_index(ends[i + 1]) >>> 4 != frame_index(ends[i]) >>> 4)) begin
+        found = ends[i];
+        break;
+      end
+    end
+    return found;
+  endfunction
+
+  task automatic bound_in_guard();
+    int a;
+    int alone;
+    int a0;
+    int sw;
+    int sr;
+    int variant;
+    int pairs [$];
+    int pair_beats [$];
+
+    watchdog_cycles = cycle + 30000;
+    load_bound_pilots();
+    drain(40);
+
+    // draws of A with a guard plateau at each beat
+    ring_write(16'h0000, GUARD_CONFIG);
+    lag_code_now = 2;
+    a0 = bound_start(400, 0);
+    variant = 100;
+    for (int beats = 1; beats <= 5; beats++) begin
+      sw = -100000;
+      for (int k = 0; k < 64 && sw == -100000; k++) begin
+        variant++;
+        a = add_bound_host(a0, variant, 100.0);
+        sr = predict_sr(a, predict_sw(a));
+        if (sr == pilot_start(a)) begin
+          sw = guard_plateau(a, beats);
+        end
+        void'(bursts.pop_back());
+      end
+      check("bound_plan", sw != -100000, $sformatf("no draw of A gives a plateau %0d beats after its pilots", beats));
+      if (sw == -100000) begin
+        continue;
+      end
+
+      // A alone, then A and B
+      alone = add_bound_host(a0, variant, 100.0);
+      plan_burst(alone);
+      void'(add_descriptor(alone, 4, 150));
+      a0 += BOUND_PERIOD;
+      a = add_bound_host(a0, variant, 100.0);
+      plan_burst(a);
+      void'(add_descriptor(a, 4, 150));
+      sw += a0 - bursts[alone].a0;
+      void'(add_descriptor_raw(descriptor_word(8'h05, frame_index(sw) >>> 4, 0, 10, 0, 1), -1, (frame_index(sw) >>> 4) - 100,
+                               ST_DONE | ST_ABORT, 1'b1));
+      a0 += BOUND_PERIOD;
+      pairs.push_back(alone);
+      pairs.push_back(a);
+      pair_beats.push_back(beats);
+    end
+    stream_next = a0;
+
+    // judge, then back to the reset configuration
+    bound_recording = 1'b1;
+    foreach (pair_beats[i]) begin
+      compare_alone(pairs[2 * i], pairs[2 * i + 1], $sformatf("lag 32, B's effect beat %0d after A's last pilot", pair_beats[i]));
+    end
+    close_bound_case(32'h2);
+    ring_write(16'h0000, 32'h0000_4051);
+    lag_code_now = 1;
+  endtask
--- a/tb/golmud_cfo_tb.sv
+++ b/tb/golmud_cfo_tb.sv
@@ -473,6 +473,7 @@
     int  repeat_every;        // payload stretches that repeat at the lag, 0 for none
     int  repeat_length;
     int  gap_repeats;         // 64-symbol stretches in the gap that repeat at the lag
+    int  last;                // last symbol on the stream, -1 for the end of the segment
     real freq;                // cycles per symbol
     real phase_x;
     real phase_y;
@@ -528,6 +529,9 @@
   endfunction
 
   function automatic int segment_end(int index);
+    if (bursts[index].last >= 0) begin
+      return bursts[index].last;
+    end
     if (bursts[index].kind == SEG_FALSE) begin
       return bursts[index].a0 + bursts[index].pre_len - 1;
     end
@@ -1996,6 +2000,7 @@
     b.repeat_every = 0;
     b.repeat_length = 0;
     b.gap_repeats = 0;
+    b.last = -1;
     b.freq = freq_mhz * 1.0e6 / SYMBOL_RATE;
     b.seed = hash(seed, 32'hb0b0, bursts.size());
     b.phase_x = 2.0 * PI * uniform(b.seed, 7, 1);
@@ -3996,6 +4001,9 @@
     require("plateau_count");
     require("fine_report_order");
     require("overrun_plan");
+    require("bound_plan");
+    require("bound_payload");
+    require("bound_report");
     watchdog_cycles = 30000;
     power_up();
     run_case("r2");
@@ -4032,6 +4040,9 @@
     watchdog_cycles = cycle + 40000;
     restart_block(16, 8'h15, 8'h26, 8'h37, 8'h48);
     overrun_rounds();
+    bound_after_decision();
+    bound_sweep();
+    bound_in_guard();
     close_test();
   endtask
 
@@ -4657,6 +4668,8 @@
 
   `include "cfo_tb_pulse_tests.svh"
 
+  `include "cfo_tb_bound_tests.svh"
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
