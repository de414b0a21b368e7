--- a/design.json
+++ b/design.json
@@ -92,7 +92,9 @@
       "tb/cfo_tb_phase_checker.sv",
       "tb/golmud_cfo_tb.sv"
     ],
-    "inc": [],
+    "inc": [
+      "tb"
+    ],
     "data": [
       "tests/cases"
     ],
--- a/tb/cfo_tb_order_tests.svh
+++ b/tb/cfo_tb_order_tests.svh
@@ -0,0 +1,365 @@
+  // RESTART BETWEEN CASES
+
+  // All three datapath resets, a strobe and the pilot words, so that a case that follows another
+  // in one run starts from the register values after reset.
+  task automatic restart_block(int pilot_words, int onu0, int onu1, int onu2, int onu3);
+    full_reset(16);
+    delay_epoch++;
+    load_pilots(0, 0, pilot_words);
+    send_strobe(1'b1);
+    wait_ring_cycles(ALLOW_RING);
+    use_onus(onu0, onu1, onu2, onu3);
+  endtask
+
+  // ORDER OF WRITE-BACKS AND REPORTS
+
+  int fine_order [$];                       // descriptors in the order of their done or aborted reports
+  int report_cycle [int];                   // descriptor to the cycle in which its report was taken
+  bit noting_order = 1'b0;
+  int writeback_shift = 0;                  // symbols added to the place of every write-back round
+
+  // Notes the order in which done and aborted reports are taken, from the first call on.
+  task automatic note_fine_order();
+    if (noting_order) begin
+      return;
+    end
+    noting_order = 1'b1;
+    fork
+      forever begin
+        @(negedge clk_dsp);
+        for (int i = 0; i < descs.size(); i++) begin
+          if (descs[i].state == D_REPORTED && !report_cycle.exists(i)) begin
+            report_cycle[i] = cycle;
+            if (descs[i].report[9:8] == 2'd0 || descs[i].report[9:8] == 2'd3) begin
+              fine_order.push_back(i);
+            end
+          end
+        end
+      end
+    join_none
+  endtask
+
+  // Descriptors that pair do so in queue order, so their done and aborted reports must come in it.
+  task automatic check_fine_order(int first_desc);
+    int previous;
+
+    previous = -1;
+    foreach (fine_order[j]) begin
+      if (fine_order[j] >= first_desc) begin
+        if (previous >= 0) begin
+          check("fine_report_order", fine_order[j] > previous,
+                $sformatf("report %s of descriptor %0d (onu %0d) came after that of descriptor %0d (onu %0d), which paired later",
+                          hex64(descs[fine_order[j]].report), fine_order[j], descs[fine_order[j]].onu, previous,
+                          descs[previous].onu));
+        end
+        previous = fine_order[j];
+      end
+    end
+  endtask
+
+  // SEARCH WRITE-BACK
+
+  // A burst with a 48-symbol preamble and pilots at a given symbol, whose last `early` preamble
+  // symbols are noise, so that its plateau ends that much ahead of the pilots. Returns -1 and
+  // leaves the stream as it was when the search would not give s_r = s_w + lead_wanted.
+  // The burst's draw comes from variant, not from its place in the burst list, so the plan finds
+  // the same bursts wherever the rounds stand in a run.
+  function automatic int add_early_burst(int pilots_at, int onu, real freq_mhz, int early, int lead_wanted, int variant);
+    int index;
+    int sw;
+    int sr;
+
+    stream_next = pilots_at - 48 - early;
+    index = new_burst(0, onu, 0, 1, freq_mhz, 0);
+    bursts[index].seed = hash(seed, 32'hb0b1, variant);
+    bursts[index].phase_x = 2.0 * PI * uniform(bursts[index].seed, 7, 1);
+    bursts[index].phase_y = 2.0 * PI * uniform(bursts[index].seed, 7, 2);
+    bursts[index].pre_len = 48 + early;
+    bursts[index].corrupt = early;
+    sw = predict_sw(index);
+    sr = (sw == -100000) ? sw : predict_sr(index, sw);
+    if (sr != pilots_at || sr - sw != lead_wanted) begin
+      void'(bursts.pop_back());
+      stream_next = pilots_at - 48 - early;
+      return -1;
+    end
+    bursts[index].payload_required = 1'b1;
+    bursts[index].payload_allowed = 1'b1;
+    bursts[index].residual_check = 1'b1;
+    stream_next = segment_end(index) + 1;
+    plan_burst(index);
+    void'(add_descriptor(index, 4, 48));
+    return index;
+  endfunction
+
+  // One round of the three bursts. A (Np = 512) has its pilots at pilots_a, so the cross-correlator
+  // reads its pilot sequence when B's plateau event comes, and B's search waits behind it. B's
+  // plateau ends lead_wanted symbols ahead of its pilots. C follows B's payload by about 40 symbols,
+  // so its coarse word is pushed in about the cycle in which B's search ends.
+  task automatic add_writeback_round(int pilots_a, int lead_wanted, int c_shift, int round, output int b);
+    int c;
+    int sw_b;
+
+    stream_next = pilots_a - 64;
+    void'(add_burst(0, pick_onu(round), 2, 1, pick_frequency(200 + round, 20.0), 0, 48));
+    b = -1;
+    for (int k = 0; k < 256 && b < 0; k++) begin
+      b = add_early_burst(pilots_a + 1407, pick_onu(round + 1), pick_frequency(1000 + 32 * round + k / 8, 250.0), k % 8,
+                          lead_wanted, 256 * round + k);
+    end
+    if (b < 0) begin
+      check("writeback_plan", 1'b0, $sformatf("round %0d: no preamble puts s_r %0d symbols after s_w", round, lead_wanted));
+      return;
+    end
+    sw_b = bursts[b].predicted_sw;
+
+    // B's event reaches the search while the read side is inside A's pilots
+    check("writeback_plan", sw_b - shadow_delay_symbols() > pilots_a + 64 &&
+                            sw_b - shadow_delay_symbols() < pilots_a + pilots_of(2) - 128,
+          $sformatf("round %0d: B's plateau (s_w %0d) does not come while A's pilots from %0d are read", round, sw_b,
+                    pilots_a));
+
+    stream_next = pilots_a + 1799 + c_shift;
+    c = add_short_burst(0, pick_onu(round + 2), 1, pick_frequency(400 + round, 250.0), 0, 0, 48);
+    check("writeback_plan", bursts[c].a0 - segment_end(b) >= 8,
+          $sformatf("round %0d: C starts %0d symbols after B's last symbol", round, bursts[c].a0 - segment_end(b)));
+  endtask
+
+  // The meeting needs B's write-back and C's push in one clk_dsp cycle. Neither shows at the ports,
+  // so the rounds place A and C around the meeting as drawn: A on both parities of the beat within
+  // a clk_h cycle, and C up to two clk_h cycles either way. The last round is the case with
+  // s_r = s_w + 1, where only the hypothesis in B's report shows the bank around s_w.
+  task automatic writeback_rounds();
+    int b;
+    int first_desc;
+    int pilots_a;
+    int round;
+
+    note_fine_order();
+    load_pilots(0, 16, 48);
+    first_desc = descs.size();
+    round = 0;
+    pilots_a = 8 * (strobe_edge + 1) + 16 * ((8 * (cycle + 100) - 8 * (strobe_edge + 1)) / 16 + 4);
+    for (int c_shift = -32; c_shift <= 32; c_shift += 16) begin
+      for (int parity = 0; parity < 2; parity++) begin
+        add_writeback_round(pilots_a + 8 * parity + writeback_shift, 2, c_shift, round, b);
+        pilots_a += 16 * ((stream_next + 400 - pilots_a) / 16);
+        round++;
+      end
+    end
+    add_writeback_round(pilots_a + writeback_shift, 1, 0, round, b);
+    drain();
+    check_fine_order(first_desc);
+    expect_register("search_missed", 16'h0008, 32'h8, 32'h0);
+  endtask
+
+  task automatic test_search_writeback();
+    require_common();
+    require("report_hypothesis");
+    require("pilot_search");
+    require("writeback_plan");
+    require("fine_report_order");
+    require("status_register");
+    require("search_missed");
+    watchdog_cycles = 40000;
+    open_test(16, 8'h21, 8'h32, 8'h43, 8'h54);
+    writeback_rounds();
+    final_registers(0, 1'b1);
+    close_test();
+  endtask
+
+  // OVERRUN BEHIND A BURST WITHOUT PILOTS
+
+  // Y is a plateau of 80 symbols that repeat at the lag, with nothing after it, and a descriptor
+  // of Np = 512 and tolerance 0. The cross-correlator spends Y's 512 pilot symbols on whatever
+  // follows. Its decision puts Y's payload of one word somewhere in the bank around s_r, on an
+  // idle stretch, so Y's payload is expected as zeros at the lowest hypothesis, and Y is placed so
+  // that every hypothesis gives the same first beat.
+  function automatic int add_empty_burst(int gap, int onu, output int payload);
+    int first;
+    int index;
+    int sw;
+    int sr;
+    int u;
+
+    first = stream_next;
+    for (int extra = 0; extra < 8; extra++) begin
+      stream_next = first;
+      index = add_false_plateau(gap + extra, 80);
+      sw = predict_sw(index);
+      sr = (sw == -100000) ? sw : predict_sr(index, sw);
+      u = sr - hypotheses / 2 + pilots_of(2) + 192;
+      if (sw != -100000 && (u & 7) + hypotheses - 1 <= 7) begin
+        bursts[index].onu = onu;
+        bursts[index].np_code = 2;
+        bursts[index].predicted_sw = sw;
+        bursts[index].predicted_sr = sr;
+        bursts[index].desc = add_descriptor_raw(descriptor_word(onu, frame_index(sw) >>> 4, 0, 0, 2, 1), -1,
+                                                (frame_index(sw) >>> 4) - 48, ST_DONE, 1'b1);
+        invalid_low.push_back((u >>> 3) - 2);
+        invalid_high.push_back(((u + 32 * 1 + hypotheses) >>> 3) + 2);
+        payload = u;
+        return index;
+      end
+      void'(bursts.pop_back());
+    end
+    check("overrun_plan", 1'b0, "no place of the plateau gives its payload one first beat");
+    stream_next = first;
+    payload = -1;
+    return -1;
+  endfunction
+
+  // An entry that drives no symbols and stands for Y's payload in the order of payloads.
+  function automatic int add_payload_entry(int u, int onu);
+    int index;
+    int saved;
+
+    saved = stream_next;
+    index = new_burst(0, onu, 0, 1, 0.0, 0);
+    bursts[index].kind = SEG_FALSE;
+    bursts[index].a0 = u;
+    bursts[index].pre_len = 0;
+    bursts[index].expected_u = u;
+    bursts[index].payload_required = 1'b1;
+    bursts[index].payload_allowed = 1'b1;
+    stream_next = saved;
+    return index;
+  endfunction
+
+  // X: a burst whose preamble starts `offset` symbols after Y's last symbol. Its coarse word loads
+  // while Y's window is correlated, so it is refused.
+  function automatic int add_refused_burst(int y, int offset, int onu, real freq_mhz);
+    int index;
+
+    stream_next = segment_end(y) + 1;
+    index = add_short_burst(offset, onu, 1, freq_mhz, 0, 0, 48);
+    bursts[index].payload_required = 1'b0;
+    bursts[index].cut_allowed = 1'b1;
+    bursts[index].residual_check = 1'b0;
+    descs[bursts[index].desc].data[31:24] = 8'd1;
+    descs[bursts[index].desc].status_mask = ST_ABORT;
+    descs[bursts[index].desc].burst = -1;
+    return index;
+  endfunction
+
+  // A plateau of 48 symbols with a descriptor of Np = 128, refused like X.
+  function automatic int add_refused_plateau(int gap, int onu);
+    int index;
+    int sw;
+
+    index = add_false_plateau(gap, 48);
+    sw = predict_sw(index);
+    check("overrun_plan", sw != -100000, $sformatf("no plateau from the refused stretch at %0d", bursts[index].a0));
+    void'(add_descriptor_raw(descriptor_word(onu, frame_index(sw) >>> 4, 1, 0, 0, 1), -1, (frame_index(sw) >>> 4) - 48,
+                             ST_ABORT, 1'b1));
+    bursts[index].predicted_sw = sw;
+    return index;
+  endfunction
+
+  // A refused burst's coarse word is due before the decision point of the bank over Y's window,
+  // so Y is still being correlated when it loads.
+  function automatic void check_refused_plan(int y, int sw_refused, string name);
+    int effect;
+
+    effect = sw_refused - hypotheses - 8 + SEARCH_LAST_LAG;
+    check("overrun_plan", effect < bursts[y].predicted_sr - hypotheses / 2 + pilots_of(2) - 64,
+          $sformatf("%s: its coarse word is due at symbol %0d, after the decision over Y's window from %0d", name, effect,
+                    bursts[y].predicted_sr));
+  endfunction
+
+  // Tags are not seen at the ports, so the case is judged by the bench's timing: P's tag is free
+  // from its fine exit, 2 to 8 clk_dsp cycles before its report is taken with the report link
+  // free, and a plateau pairs 8 to 24 cycles after the edge that brings its first failing symbol.
+  localparam int EXIT_BEFORE_REPORT_MIN = 2;
+  localparam int EXIT_BEFORE_REPORT_MAX = 8;
+  localparam int PAIR_AFTER_RUN_MIN = 8;
+  localparam int PAIR_AFTER_RUN_MAX = 24;
+
+  task automatic check_tag_plan(int p, int first, int second);
+    int report_edge;
+    int first_end;
+    int second_end;
+    int threshold;
+
+    threshold = (shadow_dsp_config[6:4] == 0) ? 1 : shadow_dsp_config[6:4];
+    report_edge = report_cycle.exists(bursts[p].desc) ? report_cycle[bursts[p].desc] : -1;
+    first_end = (bursts[first].predicted_sw + 16 - 2 * threshold) >>> 3;
+    second_end = (bursts[second].predicted_sw + 16 - 2 * threshold) >>> 3;
+    check("overrun_plan", report_edge - EXIT_BEFORE_REPORT_MAX > first_end + PAIR_AFTER_RUN_MAX &&
+                          report_edge - EXIT_BEFORE_REPORT_MIN < second_end + PAIR_AFTER_RUN_MIN,
+          $sformatf("P's report at cycle %0d does not fall between the pairings of the plateaus ending at %0d and %0d",
+                    report_edge, first_end, second_end));
+  endtask
+
+  task automatic overrun_rounds();
+    int offsets [4] = '{32, 56, 88, 120};
+    int first_desc;
+    int y;
+    int x;
+    int u;
+    int p;
+    int first;
+    int second;
+    int base;
+
+    note_fine_order();
+    load_pilots(0, 16, 48);
+    first_desc = descs.size();
+    stream_next = 8 * (cycle + 100);
+
+    // a burst ahead, for the checks of a normal payload
+    void'(add_burst(64, pick_onu(0), 0, 2, pick_frequency(500, 250.0), 0, 48));
+
+    // one refused burst behind each empty window, from 32 to 120 symbols after it
+    foreach (offsets[k]) begin
+      y = add_empty_burst(400, pick_onu(k + 1), u);
+      x = add_refused_burst(y, offsets[k], pick_onu(k + 2), pick_frequency(510 + k, 250.0));
+      check_refused_plan(y, bursts[x].predicted_sw, $sformatf("burst %0d symbols after Y", offsets[k]));
+      void'(add_payload_entry(u, pick_onu(k + 1)));
+      stream_next = u + 32 + 200;
+    end
+
+    // Two refused plateaus behind one empty window. P's report frees its tag between their
+    // pairings, so the second one can take a lower tag than the first.
+    base = stream_next + 1600;
+    stream_next = base - 1028 - 128 - 64;
+    p = add_burst(0, pick_onu(0), 0, 1, pick_frequency(530, 250.0), 0, 48);
+    y = add_empty_burst(base - stream_next, pick_onu(1), u);
+    stream_next = segment_end(y) + 1;
+    first = add_refused_plateau(32, pick_onu(2));
+    stream_next = bursts[y].a0 + 426;
+    second = add_refused_plateau(0, pick_onu(3));
+    check_refused_plan(y, bursts[first].predicted_sw, "first refused plateau");
+    check_refused_plan(y, bursts[second].predicted_sw, "second refused plateau");
+    void'(add_payload_entry(u, pick_onu(1)));
+    stream_next = u + 32 + 200;
+
+    void'(add_burst(64, pick_onu(3), 0, 2, pick_frequency(520, 250.0), 0, 48));
+    drain();
+    check_tag_plan(p, first, second);
+    check_fine_order(first_desc);
+    for (int i = first_desc; i < descs.size(); i++) begin
+      if (descs[i].status_mask == ST_ABORT) begin
+        check("overrun_report", descs[i].state == D_REPORTED && descs[i].report[9:8] == 2'd3,
+              $sformatf("descriptor %0d of a burst behind an empty window reported %s", i, hex64(descs[i].report)));
+      end
+    end
+    expect_register("xcorr_overrun", 16'h0008, 32'hf, 32'h4);
+    ring_write(16'h0008, 32'h4);
+  endtask
+
+  task automatic test_overrun_order();
+    require_common();
+    require("fine_report_order");
+    require("overrun_plan");
+    require("overrun_report");
+    require("xcorr_overrun");
+    watchdog_cycles = 40000;
+    open_test(16, 8'h15, 8'h26, 8'h37, 8'h48);
+    overrun_rounds();
+    close_test();
+  endtask
+
+  initial begin
+    void'($value$plusargs("writeback_shift=%d", writeback_shift));
+  end
--- a/tb/cfo_tb_ring_tests.svh
+++ b/tb/cfo_tb_ring_tests.svh
@@ -0,0 +1,240 @@
+  // RING RESULTS AND RING WRITES CUT BY RESETS
+
+  task automatic ring_idle_start();
+    power_up();
+    send_strobe(1'b1);
+    wait_ring_cycles(ALLOW_RING);
+  endtask
+
+  task automatic release_domain(int domain);
+    if (domain == 0) begin
+      rst_dsp_n = 1'b1;
+      reset_shadow_dsp();
+      delay_epoch++;
+    end else begin
+      rst_h_n = 1'b1;
+      shadow_h_config = 32'd8;
+    end
+  endtask
+
+  task automatic assert_domain(int domain);
+    if (domain == 0) begin
+      rst_dsp_n = 1'b0;
+    end else begin
+      rst_h_n = 1'b0;
+    end
+  endtask
+
+  // A write or read frame whose status byte is fixed, then time for its handshake to end.
+  task automatic expect_frame(logic [15:0] address, logic [7:0] command, logic [31:0] wdata, logic [7:0] expected,
+                              string what);
+    logic [7:0]  status;
+    logic [31:0] rdata;
+    bit          seen;
+
+    ring_frame(8'd0, address, command, wdata, status, rdata, seen);
+    check("ring_frame_status", seen && status == expected,
+          $sformatf("%s: status %h (frame seen %b), expected %h", what, status, seen, expected));
+    wait_ring_cycles(RING_BOUND + 4);
+  endtask
+
+  task automatic expect_fetch(logic [7:0] expected, logic [31:0] expected_data, string after);
+    logic [7:0]  status;
+    logic [31:0] rdata;
+    bit          seen;
+
+    ring_frame(8'd0, 16'h0000, 8'h03, 32'd0, status, rdata, seen);
+    check("ring_result_kept", seen && status == expected && rdata == expected_data,
+          $sformatf("fetch after %s: status %h data %h, expected %h data %h", after, status, rdata, expected, expected_data));
+  endtask
+
+  // Posts a write frame and pulls the domain's reset low for the given clk_dsp cycles. The pulse
+  // starts at the first clk_dsp falling edge that comes at least start_ns after the clk_ring edge
+  // that samples the command byte, so a negative start_ns puts it ahead of that byte.
+  task automatic write_with_pulse(int domain, logic [15:0] address, logic [31:0] data, real start_ns, int cycles,
+                                  output logic [7:0] status);
+    int ticket;
+
+    while (ring_cycle <= ring_busy_until) begin
+      @(negedge clk_ring);
+    end
+    ticket = ring_post(RING_FRAME, 8'd0, address, 8'h01, data, -1, 8);
+    do begin
+      @(posedge clk_ring);
+    end while (i_ring_frame !== 1'b1);
+    #(3.0 * RING_PERIOD_NS + start_ns);
+    @(negedge clk_dsp);
+    assert_domain(domain);
+    wait_cycles(cycles);
+    release_domain(domain);
+    wait (ring_completed >= ticket);
+    status = ring_result_status;
+  endtask
+
+  // A register that must hold its reset value. A wrong value is written back so that the next
+  // case starts from the same state when the bench runs on with +keep_going.
+  task automatic expect_reset_value(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
+    logic [31:0] data;
+    bit          ok;
+
+    wait_ring_cycles(RING_BOUND + ALLOW_RING);
+    ring_read(address, data, ok);
+    check("cut_write_not_done", ok && (data & mask) == value,
+          $sformatf("%s: register %h reads %0d (completed %b), expected its reset value %0d", what, address, data & mask, ok, value));
+    if (ok && (data & mask) != value) begin
+      ring_write(address, value);
+      wait_ring_cycles(RING_BOUND + 4);
+    end
+  endtask
+
+  // FETCH AFTER WRITES
+  // A fetch answers with the last read's result, so no write, whether completed, refused at its
+  // command byte or cut by a reset of its domain, may change it. That holds for a completed read
+  // (status 0x43 with its data) and for a read that failed (0x83 with data 0). Every case starts
+  // with its own read, so that each fetch judges one write.
+  task automatic good_read();
+    expect_frame(16'h1000, 8'h02, 32'd0, 8'h12, "read of h_config");
+    expect_fetch(8'h43, 32'd8, "the read of h_config");
+  endtask
+
+  // Leaves clk_h in reset.
+  task automatic failed_read();
+    ring_reset_h_in_frame = 1'b1;
+    expect_frame(16'h1000, 8'h02, 32'd0, 8'h12, "read of h_config ahead of a clk_h reset");
+    expect_fetch(8'h83, 32'd0, "a read cut by a clk_h reset");
+  endtask
+
+  task automatic refused_in_reset(logic [7:0] expected, logic [31:0] expected_data, string after);
+    rst_dsp_n = 1'b0;
+    wait_ring_cycles(ALLOW_RING + 2);
+    expect_frame(16'h0004, 8'h01, 32'd100, 8'h21, "write of delay while clk_dsp is in reset");
+    expect_fetch(expected, expected_data, {"a write refused in reset, after ", after});
+    release_domain(0);
+    wait_ring_cycles(ALLOW_RING + 4);
+  endtask
+
+  task automatic cut_at_launch(logic [7:0] expected, logic [31:0] expected_data, string after);
+    ring_reset_dsp_in_frame = 1'b1;
+    expect_frame(16'h0004, 8'h01, 32'd101, 8'h11, "write of delay ahead of a clk_dsp reset");
+    expect_fetch(expected, expected_data, {"a write cut by a clk_dsp reset, after ", after});
+    release_domain(0);
+    wait_ring_cycles(ALLOW_RING + 4);
+  endtask
+
+  task automatic ring_result_cases();
+    logic [7:0] status;
+
+    // after a completed read
+    good_read();
+    expect_frame(16'h0004, 8'h01, 32'd80, 8'h11, "write of delay");
+    expect_fetch(8'h43, 32'd8, "a completed write, after a completed read");
+    good_read();
+    refused_in_reset(8'h43, 32'd8, "a completed read");
+    good_read();
+    cut_at_launch(8'h43, 32'd8, "a completed read");
+
+    // after a failed read
+    failed_read();
+    expect_frame(16'h1000, 8'h01, 32'd13, 8'h21, "write of h_config while clk_h is in reset");
+    expect_fetch(8'h83, 32'd0, "a write refused in reset, after a failed read");
+    release_domain(1);
+    wait_ring_cycles(ALLOW_RING + 4);
+    expect_frame(16'h0004, 8'h01, 32'd102, 8'h11, "write of delay after a failed read");
+    expect_fetch(8'h83, 32'd0, "a completed write, after a failed read");
+    failed_read();
+    release_domain(1);
+    wait_ring_cycles(ALLOW_RING + 4);
+    refused_in_reset(8'h83, 32'd0, "a failed read");
+    failed_read();
+    release_domain(1);
+    wait_ring_cycles(ALLOW_RING + 4);
+    cut_at_launch(8'h83, 32'd0, "a failed read");
+
+    // A clk_dsp reset from the edge that samples byte 7 to about two clk_ring cycles later, in
+    // steps of two clk_dsp cycles, so that it cuts the handshake or comes after the write is done.
+    for (int step = 0; step < 8; step++) begin
+      failed_read();
+      release_domain(1);
+      wait_ring_cycles(ALLOW_RING + 4);
+      write_with_pulse(0, 16'h0004, 32'd104 + step, 20.0 + 2.0 * step * period_ns, 8, status);
+      check("ring_frame_status", status == 8'h11,
+            $sformatf("write of delay with a clk_dsp reset at step %0d: status %h, expected 11", step, status));
+      wait_ring_cycles(RING_BOUND + ALLOW_RING);
+      expect_fetch(8'h83, 32'd0, $sformatf("a write met by a clk_dsp reset at step %0d, after a failed read", step));
+    end
+    expect_reset_value(16'h0004, 32'h1ff, 32'd80, "delay after the writes met by clk_dsp resets");
+
+    // a completed read ends the error
+    good_read();
+  endtask
+
+  task automatic test_ring_result();
+    require("ring_forward");
+    require("ring_frame_status");
+    require("ring_result_kept");
+    require("cut_write_not_done");
+    watchdog_cycles = 30000;
+    ring_idle_start();
+    ring_result_cases();
+    close_test();
+  endtask
+
+  // WRITES CUT BY A DOMAIN RESET
+  // A write accepted with status 0x11 whose domain's reset pin is low for some cycles while data
+  // bytes 4 to 7 arrive must not be done after the reset, so the register reads its reset value.
+  // Each pulse width has its frame, and the pulses start at spread places in the four bytes.
+  task automatic cut_write_sweep(int domain, logic [15:0] address, logic [31:0] data, logic [31:0] mask,
+                                 logic [31:0] value, int shortest, int longest);
+    logic [7:0] status;
+    int         start;
+
+    for (int width = shortest; width <= longest; width++) begin
+      start = (5 * width) % (28 - width);
+      write_with_pulse(domain, address, data, 0.5 * RING_PERIOD_NS + start * period_ns, width, status);
+      check("ring_frame_status", status == 8'h11,
+            $sformatf("write of %h with a %0d-cycle reset pulse in its data bytes: status %h, expected 11", address, width, status));
+      expect_reset_value(address, mask, value, $sformatf("a %0d-cycle reset pulse %0d clk_dsp cycles into the data bytes", width, start));
+    end
+  endtask
+
+  // The reset pin goes low 1 to 8 clk_dsp cycles ahead of the edge that samples the command byte,
+  // so the node may still accept the write before it sees the reset. Accepted or refused, the
+  // write must not be done, and at least one must be accepted, or the case was not reached.
+  task automatic early_pulse_sweep(int domain, logic [15:0] address, logic [31:0] data, logic [31:0] mask,
+                                   logic [31:0] value);
+    logic [7:0] status;
+    int         accepted;
+
+    accepted = 0;
+    for (int lead = 1; lead <= 8; lead++) begin
+      write_with_pulse(domain, address, data, -lead * period_ns, lead + 8, status);
+      check("ring_frame_status", status == 8'h11 || status == 8'h21,
+            $sformatf("write of %h with a reset pulse from %0d cycles before its command byte: status %h", address, lead, status));
+      if (status == 8'h11) begin
+        accepted++;
+      end
+      expect_reset_value(address, mask, value, $sformatf("a reset pulse from %0d clk_dsp cycles before the command byte", lead));
+    end
+    if (verbose) begin
+      $display("[cycle %0d] %0d of 8 writes to %h accepted with the reset already low", cycle, accepted, address);
+    end
+    check("cut_write_plan", accepted > 0, $sformatf("no write to %h was accepted ahead of a reset already low", address));
+  endtask
+
+  task automatic ring_reset_cut_cases();
+    cut_write_sweep(0, 16'h0004, 32'd200, 32'h1ff, 32'd80, 1, 16);
+    cut_write_sweep(1, 16'h1000, 32'd13, 32'hf, 32'd8, 2, 24);
+    early_pulse_sweep(0, 16'h0004, 32'd200, 32'h1ff, 32'd80);
+    early_pulse_sweep(1, 16'h1000, 32'd13, 32'hf, 32'd8);
+  endtask
+
+  task automatic test_ring_reset_cut();
+    require("ring_forward");
+    require("ring_frame_status");
+    require("cut_write_not_done");
+    require("cut_write_plan");
+    watchdog_cycles = 60000;
+    ring_idle_start();
+    ring_reset_cut_cases();
+    close_test();
+  endtask
--- a/tb/golmud_cfo_tb.sv
+++ b/tb/golmud_cfo_tb.sv
@@ -3330,6 +3330,10 @@
     require("ring_handshake_completes");
     require("first_cycle_after_reset");
     require("memory_write_lands");
+    require("ring_frame_status");
+    require("ring_result_kept");
+    require("cut_write_not_done");
+    require("cut_write_plan");
     watchdog_cycles = 30000;
     power_up();
     ring_done = 1'b0;
@@ -3373,6 +3377,9 @@
     for (int trial = 0; trial < 4; trial++) begin
       write_across_ring_reset(trial);
     end
+    watchdog_cycles = cycle + 50000;
+    ring_result_cases();
+    ring_reset_cut_cases();
     close_test();
   endtask
 
@@ -3629,6 +3636,10 @@
     require("queue_fill_reports");
     require("noburst_report_order");
     require("error_report_order");
+    require("report_hypothesis");
+    require("pilot_search");
+    require("writeback_plan");
+    require("fine_report_order");
     watchdog_cycles = 120000;
     power_up();
     run_case("r4");
@@ -3702,6 +3713,8 @@
     missed_search();
     held_pairing();
     late_descriptor();
+    restart_block(16, 8'h21, 8'h32, 8'h43, 8'h54);
+    writeback_rounds();
     close_test();
   endtask
 
@@ -3974,6 +3987,8 @@
     require("overrun_report_order");
     require("xcorr_overrun");
     require("plateau_count");
+    require("fine_report_order");
+    require("overrun_plan");
     watchdog_cycles = 30000;
     power_up();
     run_case("r2");
@@ -4007,6 +4022,9 @@
     expect_register("plateau_count", 16'h000c, 32'hffff, count_segments(SEG_BURST) + 1);
     refused_while_busy();
     refused_full_table();
+    watchdog_cycles = cycle + 40000;
+    restart_block(16, 8'h15, 8'h26, 8'h37, 8'h48);
+    overrun_rounds();
     close_test();
   endtask
 
@@ -4626,6 +4644,10 @@
     close_test();
   endtask
 
+  `include "cfo_tb_ring_tests.svh"
+
+  `include "cfo_tb_order_tests.svh"
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -4642,6 +4664,10 @@
       "valid_gaps": test_valid_gaps();
       "held_pairing": test_held_pairing();
       "late_descriptor": test_late_descriptor();
+      "search_writeback": test_search_writeback();
+      "overrun_order": test_overrun_order();
+      "ring_result": test_ring_result();
+      "ring_reset_cut": test_ring_reset_cut();
       default: begin
         check("test_name", 1'b0, $sformatf("unknown test %s", test_name));
       end
