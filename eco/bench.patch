diff -ruN a/tb/golmud_cfo_tb.sv b/tb/golmud_cfo_tb.sv
--- a/tb/golmud_cfo_tb.sv
+++ b/tb/golmud_cfo_tb.sv
@@ -106,6 +106,8 @@
   int    watchdog_cycles = 20000;
   int    payload_shift = 0;                 // moves the expected payload, to show the checks failing
   int    missed_plateaus = 4;               // false plateaus behind the burst whose search must miss
+  int    missed_pilot_distance = 1070;      // symbols from the Np = 512 burst's pilots to the next burst's
+  int    pulse_lead = 0;                    // clk_dsp cycles from the plateau run's end to the first reset pulse
 
   // CASES FROM THE REFERENCE MODEL
   localparam int CASE_LINES = 16384;
@@ -443,6 +445,7 @@
     int  length;              // payload words of 32 symbols
     int  repeat_every;        // payload stretches that repeat at the lag, 0 for none
     int  repeat_length;
+    int  gap_repeats;         // 64-symbol stretches in the gap that repeat at the lag
     real freq;                // cycles per symbol
     real phase_x;
     real phase_y;
@@ -550,6 +553,9 @@
         position % bursts[index].repeat_every < bursts[index].repeat_length) begin
       return hash(bursts[index].seed, 4, position / bursts[index].repeat_every * 64 + position % lag) & 15;
     end
+    if (bursts[index].kind == SEG_BURST && position >= -192 && position < 64 * bursts[index].gap_repeats - 192) begin
+      return hash(bursts[index].seed, 5, (position + 192) / 64 * 64 + (position + 192) % lag) & 15;
+    end
     return hash(bursts[index].seed, 2, rel) & 15;
   endfunction
 
@@ -1861,6 +1867,7 @@
     b.length = length;
     b.repeat_every = 0;
     b.repeat_length = 0;
+    b.gap_repeats = 0;
     b.freq = freq_mhz * 1.0e6 / SYMBOL_RATE;
     b.seed = hash(seed, 32'hb0b0, bursts.size());
     b.phase_x = 2.0 * PI * uniform(b.seed, 7, 1);
@@ -2753,17 +2760,18 @@
     final_registers(-1, 1'b0, 32'h7);
   endtask
 
-  // A burst's plateau event waits in the event queue behind a descriptor that cannot retire,
-  // because error reports take the report port on every clk_h cycle. One-cycle clk_dsp reset
-  // pulses land at 12 offsets from the last error descriptor, so that they meet the event
-  // before, while and after it pairs. A descriptor not yet paired must stay queued through the
-  // reset, so each one gets exactly one report: no burst when the event was lost and aborted
-  // when the burst had paired, and both must occur.
+  // A burst's descriptor waits in the queue behind two no-burst retirements while error
+  // descriptors come on every clk_h cycle. One-cycle clk_dsp reset pulses land at 12 offsets
+  // from the end of the burst's plateau run, so that they meet its event before, while and after
+  // it pairs. A descriptor not yet paired must stay queued through the reset, so each one gets
+  // exactly one report: no burst when the event was lost and aborted when the burst had paired,
+  // and both must occur.
   task automatic reset_pulse_sweep();
     int index;
     int start;
     int d;
     int last;
+    int run_end;
     int pulse;
     int outcome [4];
 
@@ -2780,10 +2788,8 @@
         last = add_error_descriptor(onus_in_use[ts & 3], 0, 64'h3 << 36, ts, 1'b0);
       end
 
-      while (descs[last].state == D_WAIT) begin
-        @(negedge clk_dsp);
-      end
-      pulse = descs[last].accept_edge + offset;
+      run_end = predict_sw(index) + 16 - 2 * shadow_dsp_config[6:4];
+      pulse = (run_end >>> 3) + pulse_lead + offset;
       wait_until_cycle(pulse - 1);
       rst_dsp_n = 1'b0;
       fec_waive_until = pulse + 400;
@@ -2795,10 +2801,10 @@
         @(negedge clk_dsp);
       end
       check("reset_pulse_report", descs[d].state == D_REPORTED,
-            $sformatf("descriptor %0d has no report after a clk_dsp reset pulse %0d cycles after the last error descriptor", d, offset));
+            $sformatf("descriptor %0d has no report after a clk_dsp reset pulse %0d cycles after its plateau run", d, pulse_lead + offset));
       outcome[descs[d].report[9:8]]++;
       if (verbose) begin
-        $display("[cycle %0d] reset pulse %0d cycles after the last error descriptor: report %s", cycle, offset, hex64(descs[d].report));
+        $display("[cycle %0d] reset pulse %0d cycles after the plateau run: report %s", cycle, pulse_lead + offset, hex64(descs[d].report));
       end
     end
     drain();
@@ -3228,7 +3234,12 @@
     require("capture_behind_head");
     require("search_missed");
     require("onu_word_kept");
-    watchdog_cycles = 90000;
+    require("held_pairing");
+    require("retire_ready");
+    require("report_order");
+    require("late_payload");
+    require("late_paired");
+    watchdog_cycles = 120000;
     power_up();
     run_case("r4");
     full_reset(16);
@@ -3298,6 +3309,8 @@
     forgotten_window();
     captures_behind_head();
     missed_search();
+    held_pairing();
+    late_descriptor();
     close_test();
   endtask
 
@@ -3327,42 +3340,65 @@
     return index;
   endfunction
 
-  // Error descriptors on every clk_h cycle keep the no-burst report of an earlier descriptor
-  // from the report port, so the next descriptor cannot retire and the burst's plateau event
-  // waits behind it. Four false plateaus meanwhile push the burst's capture out of the queue,
-  // and its search must then miss. The coarse word comes about 90 clk_h cycles late, so the
-  // largest delay is set to keep the search ahead of the effect beat.
+  // The search of the burst ahead waits behind a whole pilot sequence of an Np = 512 burst and a
+  // ring read of the pilot memory, and the burst's own search waits behind that one. Four false
+  // plateaus meanwhile push the burst's capture out of the queue, so its search must miss. Three
+  // of them come from stretches in the burst's gap that repeat at the lag, since false plateaus
+  // after its payload alone come too late for the search at the reset value of delay.
   task automatic missed_search();
     logic [31:0] entry_before;
     logic [31:0] entry_after;
     logic [31:0] count_before;
     logic [31:0] dropped_before;
+    logic [31:0] data;
     logic [63:0] report;
     bit          ok;
     int          onu;
+    int          previous;
+    int          ahead;
     int          index;
-    int          start;
+    int          in_gap;
+    int          a;
+    int          sw;
+    int          read_edge;
     int          d;
 
-    set_delay(256);
+    load_pilots(0, 16, 48);
     onu = pick_onu(2);
     ring_read(16'h1400 + 4 * onu, entry_before, ok);
     ring_read(16'h000c, count_before, ok);
     ring_read(16'h1004, dropped_before, ok);
     stream_next = 8 * (cycle + 100);
-    index = add_burst_around_plateau(128, onu, pick_frequency(70, 250.0));
-    for (int i = 0; i < missed_plateaus; i++) begin
+    previous = add_burst(128, pick_onu(0), 2, 1, pick_frequency(71, 40.0), 0, 48);
+    ahead = new_burst(0, pick_onu(1), 0, 1, pick_frequency(72, 250.0), 0);
+    bursts[ahead].a0 += pilot_start(previous) + missed_pilot_distance - pilot_start(ahead);
+    stream_next = segment_end(ahead) + 1;
+    bursts[ahead].payload_required = 1'b1;
+    bursts[ahead].payload_allowed = 1'b1;
+    bursts[ahead].residual_check = 1'b1;
+    plan_burst(ahead);
+    void'(add_descriptor(ahead, 4, 48));
+
+    // false plateaus behind the burst
+    index = add_burst_around_plateau(16, onu, pick_frequency(70, 250.0));
+    in_gap = (missed_plateaus < 3) ? missed_plateaus : 3;
+    bursts[index].gap_repeats = in_gap;
+    for (int k = 0; k < in_gap; k++) begin
+      a = pilot_start(index) + pilots_of(0) + 64 * k;
+      sw = find_plateau(a - 8, a + 100, 1'b1);
+      check("missed_plan", sw > a + 16 && sw < a + 80, $sformatf("gap stretch %0d gives s_w %0d from %0d", k, sw, a));
+    end
+    for (int i = in_gap; i < missed_plateaus; i++) begin
       void'(add_false_plateau(16, 48));
     end
-    start = start_timestamp(index);
-
-    void'(add_descriptor_raw(descriptor_word(pick_onu(0), start - 40, 0, 0, 0, 1), -1, start - 70, ST_NOBURST, 1'b1));
-    void'(add_descriptor_raw(descriptor_word(pick_onu(1), start - 30, 0, 0, 0, 1), -1, start - 69, ST_NOBURST, 1'b1));
-    d = add_descriptor(index, 4, 68);
+    d = add_descriptor(index, 4, 48);
     descs[d].status_mask = ST_DONE | ST_ABORT;
-    for (int ts = start - 36; ts <= start + 56; ts++) begin
-      void'(add_error_descriptor(onus_in_use[ts & 3], 0, 64'h3 << 36, ts, 1'b0));
-    end
+
+    // ring read during the Np = 512 sequence
+    read_edge = (pilot_start(previous) >>> 3) + (shadow_delay_symbols() >>> 3);
+    wait_until_cycle(read_edge);
+    ring_read(16'h0400 + 4 * 40, data, ok);
+    check("memory_kept", ok && data == pilot_image[0][40], $sformatf("pilot word 40 read %h", data));
     drain();
 
     report = descs[d].report;
@@ -3378,10 +3414,9 @@
     expect_register("sticky_write_zero", 16'h0008, 32'hf, 32'h8);
     ring_write(16'h0008, 32'h8);
     expect_register("status_register", 16'h0008, 32'hf, 32'h0);
-    expect_register("plateau_count", 16'h000c, 32'hffff, count_before + 1 + missed_plateaus);
-    expect_register("dropped_plateaus", 16'h1004, 32'hffff, dropped_before + 3);
-    expect_register("event_overflow", 16'h1008, 32'h1, 32'h1);
-    ring_write(16'h1008, 32'h1);
+    expect_register("plateau_count", 16'h000c, 32'hffff, count_before + 3 + missed_plateaus);
+    expect_register("dropped_plateaus", 16'h1004, 32'hffff, dropped_before + missed_plateaus);
+    expect_register("status_register", 16'h1008, 32'h1, 32'h0);
   endtask
 
   // False plateaus without a descriptor leave captures that no search claims, so the capture of
@@ -3798,6 +3833,259 @@
     close_test();
   endtask
 
+  // HELD PAIRING AND LATE DESCRIPTORS
+  int held_rank [int];                      // descriptor to the place of its report among all reports
+  bit held_ready_low [int];                 // clk_h cycle (timestamp) to descriptor ready low
+  bit held_offered [int];                   // clk_h cycle to a descriptor offered
+  bit held_watch = 1'b0;
+  int held_reports = 0;
+  int held_first = 0;
+  int late_pilot_distance = 1070;           // symbols from the previous burst's pilots to the burst's
+  int late_ring_lead = 0;                   // clk_dsp cycles from the ring read to the previous pilots on the read side
+
+  // Records the descriptor ready of every clk_h cycle and the order in which reports leave.
+  task automatic held_watch_start(int first_desc);
+    held_rank.delete();
+    held_ready_low.delete();
+    held_offered.delete();
+    held_reports = 0;
+    held_first = first_desc;
+    held_watch = 1'b1;
+    fork
+      begin
+        while (held_watch) begin
+          @(negedge clk_dsp);
+          if (h_edge_after) begin
+            held_ready_low[timestamp_of_edge(cycle + 1) - 1] = o_mac_desc_ready !== 1'b1;
+            held_offered[timestamp_of_edge(cycle + 1) - 1] = i_mac_desc_valid === 1'b1;
+          end
+          for (int i = held_first; i < descs.size(); i++) begin
+            if (descs[i].state == D_REPORTED && !held_rank.exists(i)) begin
+              held_rank[i] = held_reports;
+              held_reports++;
+            end
+          end
+        end
+      end
+    join_none
+  endtask
+
+  function automatic int transfer_cycle(int d);
+    return timestamp_of_edge(descs[d].accept_edge) - 1;
+  endfunction
+
+  // A no-burst descriptor retired by its timestamp while error descriptors are offered on every
+  // clk_h cycle. The first stretch of descriptor ready low from its earliest retirement on must
+  // be its own, at most three cycles long, and its report must leave after the error reports of
+  // every descriptor transferred before that stretch and ahead of every one transferred after.
+  task automatic check_retire_ready(int d, int first_error, int last_error);
+    int earliest;
+    int low_first;
+    int low_last;
+    int early;
+    int late;
+
+    // timestamps in the descriptor wrap at 2^16, the bench's do not
+    earliest = descs[d].data[23:8] + descs[d].data[31:24] + shadow_h_config[3:0] + 1;
+    earliest = timestamp_of_edge(cycle) - ((timestamp_of_edge(cycle) - earliest) & 32'hffff);
+    low_first = -1;
+    for (int t = earliest; t < earliest + 400 && low_first < 0; t++) begin
+      if (held_ready_low.exists(t) && held_ready_low[t] && held_offered.exists(t) && held_offered[t]) begin
+        low_first = t;
+      end
+    end
+    check("retire_ready", low_first >= 0,
+          $sformatf("descriptor ready never dropped from timestamp %0d on, after descriptor %0d retired", earliest, d));
+    if (low_first < 0) begin
+      return;
+    end
+    low_last = low_first;
+    while (held_ready_low.exists(low_last + 1) && held_ready_low[low_last + 1]) begin
+      low_last++;
+    end
+    check("retire_ready", low_last - low_first < 3,
+          $sformatf("descriptor ready low for %0d clk_h cycles (timestamps %0d to %0d) around the no-burst report of descriptor %0d",
+                    low_last - low_first + 1, low_first, low_last, d));
+    early = 0;
+    late = 0;
+    for (int e = first_error; e <= last_error; e++) begin
+      if (descs[e].accept_edge >= 0 && held_rank.exists(e) && held_rank.exists(d)) begin
+        if (transfer_cycle(e) < low_first && held_rank[e] > held_rank[d]) begin
+          early++;
+        end
+        if (transfer_cycle(e) > low_last && held_rank[e] < held_rank[d]) begin
+          late++;
+        end
+      end
+    end
+    check("report_order", held_rank.exists(d) && early == 0 && late == 0,
+          $sformatf("no-burst report of descriptor %0d follows %0d error reports of descriptors transferred after ready dropped at %0d, and precedes %0d transferred before",
+                    d, late, low_first, early));
+    if (verbose) begin
+      $display("[cycle %0d] descriptor %0d: earliest retirement %0d, ready low %0d to %0d", cycle, d, earliest, low_first, low_last);
+    end
+  endtask
+
+  // A burst's plateau event waits behind a descriptor that must retire with a no-burst report,
+  // while error descriptors come on every clk_h cycle from before the first retirement until
+  // well after the burst's own estimate. Three false plateaus follow the burst, so its capture
+  // stays in the queue and is searched in full. With delay at its reset value the coarse word is
+  // due about 80 clk_h cycles after the plateau event.
+  task automatic held_pairing();
+    logic [31:0] dropped_before;
+    logic [31:0] count_before;
+    bit          ok;
+    int          index;
+    int          start;
+    int          first;
+    int          second;
+    int          d;
+    int          first_error;
+    int          last_error;
+
+    expect_register("held_delay", 16'h0004, 32'h1ff, 32'd80);
+    ring_read(16'h1004, dropped_before, ok);
+    ring_read(16'h000c, count_before, ok);
+    stream_next = 8 * (cycle + 100);
+    index = new_burst(128, pick_onu(3), 0, 2, pick_frequency(90, 250.0), 3);
+    bursts[index].payload_required = 1'b1;
+    bursts[index].payload_allowed = 1'b1;
+    bursts[index].residual_check = 1'b1;
+    plan_burst(index);
+    for (int i = 0; i < 3; i++) begin
+      void'(add_false_plateau(16, 48));
+    end
+    start = start_timestamp(index);
+
+    first = add_descriptor_raw(descriptor_word(pick_onu(0), start - 40, 0, 0, 0, 1), -1, start - 70, ST_NOBURST, 1'b1);
+    second = add_descriptor_raw(descriptor_word(pick_onu(1), start - 30, 0, 0, 0, 1), -1, start - 69, ST_NOBURST, 1'b1);
+    d = add_descriptor(index, 4, 68);
+    first_error = descs.size();
+    for (int ts = start - 36; ts <= start + 120; ts++) begin
+      last_error = add_error_descriptor(onus_in_use[ts & 3], 0, 64'h3 << 36, ts, 1'b0);
+    end
+    held_watch_start(first);
+    wait_report(last_error);
+    wait_report(first);
+    wait_report(second);
+    wait_cycles(4);
+    check_retire_ready(first, first_error, last_error);
+    check_retire_ready(second, first_error, last_error);
+    for (int e = first_error; e < last_error; e++) begin
+      check("report_order", held_rank.exists(e) && held_rank.exists(e + 1) && held_rank[e] < held_rank[e + 1],
+            $sformatf("error reports of descriptors %0d and %0d left out of their transfer order", e, e + 1));
+    end
+    check("report_order", held_rank.exists(first) && held_rank.exists(second) && held_rank[first] < held_rank[second],
+          "the second no-burst report left ahead of the first");
+    drain();
+    held_watch = 1'b0;
+    check("held_pairing", descs[d].state == D_REPORTED && descs[d].report[9:8] == 2'd0 && bursts[index].ended,
+          $sformatf("burst held behind a no-burst report reported %s and left %0d of %0d words",
+                    hex64(descs[d].report), bursts[index].words, bursts[index].length));
+    expect_register("dropped_plateaus", 16'h1004, 32'hffff, dropped_before + 3);
+    expect_register("plateau_count", 16'h000c, 32'hffff, count_before + 4);
+    expect_register("status_register", 16'h0008, 32'hf, 32'd0);
+    expect_register("status_register", 16'h1008, 32'h1, 32'd0);
+  endtask
+
+  task automatic test_held_pairing();
+    require_common();
+    require("no_extra_payload");
+    require("held_delay");
+    require("held_pairing");
+    require("retire_ready");
+    require("report_order");
+    require("dropped_plateaus");
+    require("plateau_count");
+    require("status_register");
+    watchdog_cycles = 20000;
+    open_test(16, 8'h31, 8'h42, 8'h53, 8'h64);
+    held_pairing();
+    close_test();
+  endtask
+
+  // Each burst's coarse word enters the queue as the cross-correlator starts reading the pilots
+  // of the burst before it (Np = 512, 64 beats), and a ring read of the pilot memory waits
+  // behind that sequence, so the search waits as long as the pilot memory allows. The
+  // burst's descriptor has a tolerance of 4 and is offered from 4 clk_h cycles before its start
+  // to 4 after the end of its window. A late descriptor may find the event dropped, and then its report
+  // is no burst and no payload leaves; a paired burst must leave its whole payload with a done
+  // report. The earliest offers must pair, and once one offer is too late every later one is.
+  task automatic late_descriptor();
+    int          offers [$];
+    int          late [$];
+    int          previous;
+    int          index;
+    int          d;
+    int          read_edge;
+    int          paired_latest;
+    bit          too_late;
+    logic [31:0] data;
+    bit          ok;
+
+    void'($value$plusargs("late_pilot_distance=%d", late_pilot_distance));
+    void'($value$plusargs("late_ring_lead=%d", late_ring_lead));
+    expect_register("held_delay", 16'h0004, 32'h1ff, 32'd80);
+    load_pilots(0, 16, 48);
+    offers = '{-4, 0, 2, 3, 4, 5, 6, 8};
+    foreach (offers[k]) begin
+      if (stream_next < 8 * (cycle + 100)) begin
+        stream_next = 8 * (cycle + 100);
+      end
+      previous = add_burst(128, pick_onu(k), 2, 1, pick_frequency(100 + k, 40.0), 0, 48);
+      index = new_burst(0, pick_onu(k + 1), 0, 2, pick_frequency(110 + k, 250.0), k % 4);
+      bursts[index].a0 += pilot_start(previous) + late_pilot_distance - pilot_start(index);
+      stream_next = segment_end(index) + 1;
+      bursts[index].slot = 1;
+      bursts[index].payload_allowed = 1'b1;
+      plan_burst(index);
+      d = add_descriptor(index, 4, -offers[k]);
+      descs[d].status_mask = ST_DONE | ST_NOBURST;
+      late.push_back(d);
+
+      // ring read of the pilot memory during the previous burst's pilot sequence
+      read_edge = (pilot_start(previous) >>> 3) + (shadow_delay_symbols() >>> 3) - late_ring_lead;
+      wait_until_cycle(read_edge);
+      ring_read(16'h0400 + 4 * 40, data, ok);
+      check("late_ring_read", ok && data == pilot_image[0][40], $sformatf("pilot word 40 read %h", data));
+    end
+    drain();
+
+    paired_latest = -1000;
+    too_late = 1'b0;
+    foreach (late[k]) begin
+      d = late[k];
+      index = descs[d].burst;
+      $display("[cycle %0d] descriptor offered %0d clk_h cycles after its start: report %s, %0d of %0d words", cycle, offers[k],
+               hex64(descs[d].report), bursts[index].words, bursts[index].length);
+      if (descs[d].report[9:8] == 2'd0) begin
+        check("late_payload", bursts[index].ended && bursts[index].words == bursts[index].length,
+              $sformatf("paired burst %0d left %0d of %0d words", index, bursts[index].words, bursts[index].length));
+        check("late_order", !too_late, $sformatf("offer at start + %0d paired after a later-offered one did not", offers[k]));
+        paired_latest = offers[k];
+      end else begin
+        check("late_payload", !bursts[index].started, $sformatf("unpaired burst %0d left a payload", index));
+        too_late = 1'b1;
+      end
+    end
+    check("late_paired", paired_latest >= 0, $sformatf("the latest offer that paired was at start + %0d", paired_latest));
+    $display("FIGURE late_descriptor_latest_pairing %0d", paired_latest);
+    expect_register("status_register", 16'h0008, 32'hf, 32'd0);
+  endtask
+
+  task automatic test_late_descriptor();
+    require_common();
+    require("held_delay");
+    require("late_ring_read");
+    require("late_payload");
+    require("late_paired");
+    require("status_register");
+    watchdog_cycles = 30000;
+    open_test(16, 8'h35, 8'h46, 8'h57, 8'h68);
+    late_descriptor();
+    close_test();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -3812,6 +4100,8 @@
       "pilot_rewrite": test_pilot_rewrite();
       "polarization": test_polarization();
       "valid_gaps": test_valid_gaps();
+      "held_pairing": test_held_pairing();
+      "late_descriptor": test_late_descriptor();
       default: begin
         check("test_name", 1'b0, $sformatf("unknown test %s", test_name));
       end
@@ -3830,6 +4120,8 @@
     void'($value$plusargs("cases=%s", case_directory));
     void'($value$plusargs("payload_shift=%d", payload_shift));
     void'($value$plusargs("missed_plateaus=%d", missed_plateaus));
+    void'($value$plusargs("missed_pilot_distance=%d", missed_pilot_distance));
+    void'($value$plusargs("pulse_lead=%d", pulse_lead));
     keep_going = $test$plusargs("keep_going");
     verbose = $test$plusargs("verbose");
     make_pilot_images();
