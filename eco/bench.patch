--- a/design.json
+++ b/design.json
@@ -89,6 +89,7 @@
       "tb/cfo_tb_ring_checker.sv",
       "tb/cfo_tb_fec_checker.sv",
       "tb/cfo_tb_mac_checker.sv",
+      "tb/cfo_tb_phase_checker.sv",
       "tb/golmud_cfo_tb.sv"
     ],
     "inc": [],
--- a/tb/cfo_tb_phase_checker.sv
+++ b/tb/cfo_tb_phase_checker.sv
@@ -0,0 +1,61 @@
+`timescale 1ns/1ps
+
+module cfo_tb_phase_checker (
+  input  logic         clk_dsp,
+  input  logic         enable,
+  input  real          period_ns,
+  input  logic         o_mac_desc_ready,
+  input  logic         o_mac_rpt_valid,
+  input  logic [63:0]  o_mac_rpt_data,
+  input  logic         o_fec_valid,
+  input  logic         o_fec_sob,
+  input  logic         o_fec_eob,
+  input  logic [7:0]   o_fec_onu,
+  input  logic [767:0] o_fec_data,
+  output int           mac_pass,
+  output int           mac_fail,
+  output int           fec_pass,
+  output int           fec_fail
+);
+
+  logic [65:0]  mac_early;
+  logic [778:0] fec_early;
+  bit           early_ok = 1'b0;
+
+  initial begin
+    mac_pass = 0;
+    mac_fail = 0;
+    fec_pass = 0;
+    fec_fail = 0;
+  end
+
+  // Samples a quarter period after each clk_dsp edge, away from the edges themselves. The
+  // divided clocks rise with clk_dsp, so the clk_h and clk_q outputs must not move across a
+  // falling edge of clk_dsp.
+  always @(posedge clk_dsp) begin
+    #(period_ns / 4.0);
+    mac_early = {o_mac_desc_ready, o_mac_rpt_valid, o_mac_rpt_data};
+    fec_early = {o_fec_valid, o_fec_sob, o_fec_eob, o_fec_onu, o_fec_data};
+    early_ok = enable;
+  end
+
+  always @(negedge clk_dsp) begin
+    #(period_ns / 4.0);
+    if (enable && early_ok) begin
+      if ({o_mac_desc_ready, o_mac_rpt_valid, o_mac_rpt_data} === mac_early) begin
+        mac_pass++;
+      end else begin
+        mac_fail++;
+        $display("%0t mac_phase FAIL: MAC outputs changed at a falling edge of clk_dsp", $time);
+      end
+      if ({o_fec_valid, o_fec_sob, o_fec_eob, o_fec_onu, o_fec_data} === fec_early) begin
+        fec_pass++;
+      end else begin
+        fec_fail++;
+        $display("%0t fec_phase FAIL: FEC outputs changed at a falling edge of clk_dsp", $time);
+      end
+    end
+    early_ok = 1'b0;
+  end
+
+endmodule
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
@@ -290,6 +292,29 @@
     .hold_fail        (rpt_hold_fail)
   );
 
+  int mac_phase_pass;
+  int mac_phase_fail;
+  int fec_phase_pass;
+  int fec_phase_fail;
+
+  cfo_tb_phase_checker u_phase_checker (
+    .clk_dsp          (clk_dsp),
+    .enable           (fec_check_enable),
+    .period_ns        (period_ns),
+    .o_mac_desc_ready (o_mac_desc_ready),
+    .o_mac_rpt_valid  (o_mac_rpt_valid),
+    .o_mac_rpt_data   (o_mac_rpt_data),
+    .o_fec_valid      (o_fec_valid),
+    .o_fec_sob        (o_fec_sob),
+    .o_fec_eob        (o_fec_eob),
+    .o_fec_onu        (o_fec_onu),
+    .o_fec_data       (o_fec_data),
+    .mac_pass         (mac_phase_pass),
+    .mac_fail         (mac_phase_fail),
+    .fec_pass         (fec_phase_pass),
+    .fec_fail         (fec_phase_fail)
+  );
+
   task automatic collect_port_checks();
     check_pass["ring_forward"] = ring_forward_pass;
     check_fail["ring_forward"] = ring_forward_fail;
@@ -301,12 +326,16 @@
     check_fail["mac_stable"] = mac_stable_fail;
     check_pass["rpt_hold"] = rpt_hold_pass;
     check_fail["rpt_hold"] = rpt_hold_fail;
+    check_pass["mac_phase"] = mac_phase_pass;
+    check_fail["mac_phase"] = mac_phase_fail;
+    check_pass["fec_phase"] = fec_phase_pass;
+    check_fail["fec_phase"] = fec_phase_fail;
   endtask
 
   task automatic watch_port_checks();
     int total;
 
-    total = ring_forward_fail + fec_zero_fail + fec_stable_fail + mac_stable_fail + rpt_hold_fail;
+    total = ring_forward_fail + fec_zero_fail + fec_stable_fail + mac_stable_fail + rpt_hold_fail + mac_phase_fail + fec_phase_fail;
     if (total > port_fail_seen) begin
       port_fail_seen = total;
       collect_port_checks();
@@ -443,6 +472,7 @@
     int  length;              // payload words of 32 symbols
     int  repeat_every;        // payload stretches that repeat at the lag, 0 for none
     int  repeat_length;
+    int  gap_repeats;         // 64-symbol stretches in the gap that repeat at the lag
     real freq;                // cycles per symbol
     real phase_x;
     real phase_y;
@@ -550,6 +580,9 @@
         position % bursts[index].repeat_every < bursts[index].repeat_length) begin
       return hash(bursts[index].seed, 4, position / bursts[index].repeat_every * 64 + position % lag) & 15;
     end
+    if (bursts[index].kind == SEG_BURST && position >= -192 && position < 64 * bursts[index].gap_repeats - 192) begin
+      return hash(bursts[index].seed, 5, (position + 192) / 64 * 64 + (position + 192) % lag) & 15;
+    end
     return hash(bursts[index].seed, 2, rel) & 15;
   endfunction
 
@@ -1534,6 +1567,7 @@
   bit            ring_lenient = 1'b0;
   bit            ring_release_with_frame = 1'b0;
   bit            ring_reset_h_in_frame = 1'b0;
+  bit            ring_reset_dsp_in_frame = 1'b0;
   bit            ring_reset_after_frame = 1'b0;
 
   function automatic int address_domain(logic [15:0] address);
@@ -1635,6 +1669,10 @@
             ring_reset_h_in_frame = 1'b0;
             rst_h_n = 1'b0;
           end
+          if (i == 4 && ring_reset_dsp_in_frame && phase == 0) begin
+            ring_reset_dsp_in_frame = 1'b0;
+            rst_dsp_n = 1'b0;
+          end
           if (request.bytes < 8 && i == request.bytes) begin
             break;
           end
@@ -1861,6 +1899,7 @@
     b.length = length;
     b.repeat_every = 0;
     b.repeat_length = 0;
+    b.gap_repeats = 0;
     b.freq = freq_mhz * 1.0e6 / SYMBOL_RATE;
     b.seed = hash(seed, 32'hb0b0, bursts.size());
     b.phase_x = 2.0 * PI * uniform(b.seed, 7, 1);
@@ -2610,6 +2649,8 @@
     require("first_cycle_after_reset");
     require("aborted_after_reset");
     require("reset_pulse_report");
+    require("held_plan");
+    require("held_word_cleared");
     watchdog_cycles = 30000;
     open_test(16, 8'h21, 8'h42, 8'h63, 8'h84);
     ring_write(16'h0000, (shadow_dsp_config & ~32'h000f_ff00) | (32'd48 << 8));
@@ -2652,9 +2693,93 @@
     reset_dsp_full_table();
     reset_dsp_sweep_held();
     reset_pulse_sweep();
+    held_word_reset();
     close_test();
   endtask
 
+  // CLK_DSP RESET WHILE A COMBINED WORD IS HELD
+  // A burst's combined word goes to the loader as its done report enters the report queue, one
+  // clk_h cycle before the report is on the MAC port, and waits there for its effect beat. A burst
+  // run alone gives the cycle of its report after its pilots. Bursts placed the same way on the
+  // beat and clk_h grid then have a clk_dsp reset asserted held_lead - 2 * r cycles before that
+  // cycle in round r, so that the reset reaches the loader after the word and before its beat; the
+  // report must still come when measured. A word must not outlive the reset. The next burst is
+  // made orphan by a clk_h reset, so it has no combined word and must leave with its coarse word
+  // alone: a word held through the clk_dsp reset would load at its effect beat and turn the payload
+  // by some 380 MHz, which the symbol decisions of every payload word show.
+  int held_lead = 2;                     // clk_dsp cycles from the reset to the measured report, first round
+
+  initial begin
+    void'($value$plusargs("held_lead=%d", held_lead));
+  end
+
+  task automatic held_word_reset();
+    int calibration;
+    int offset;
+    int held;
+    int due_edge;
+    int orphan;
+    int assert_edge;
+    int release_edge;
+
+    watchdog_cycles = cycle + 30000;
+    drain(40);
+    calibration = add_burst(64, pick_onu(0), 0, 2, 190.0, 3, 48);
+    while (o_mac_rpt_valid !== 1'b1) begin
+      @(negedge clk_dsp);
+    end
+    offset = cycle - (pilot_start(calibration) >>> 3);
+    drain(40);
+
+    for (int r = 0; r < 3; r++) begin
+      held = add_burst_at(bursts[calibration].a0 + 64 * ((8 * (cycle + 100) - bursts[calibration].a0) / 64 + 1),
+                          pick_onu(r + 1), 0, 2, 190.0, 3, 48);
+      due_edge = (pilot_start(held) >>> 3) + offset;
+      bursts[held].payload_required = 1'b0;
+      bursts[held].cut_allowed = 1'b1;
+      bursts[held].residual_check = 1'b0;
+      descs[bursts[held].desc].status_mask = ST_DONE | ST_ABORT;
+
+      wait_until_cycle(due_edge - held_lead - 2 * r);
+      check("held_plan", o_mac_rpt_valid === 1'b0, "the report came before the planned reset");
+      rst_dsp_n = 1'b0;
+      fec_waive_until = cycle + 400;
+      while (cycle < due_edge) begin
+        @(negedge clk_dsp);
+      end
+      check("held_plan", o_mac_rpt_valid === 1'b1,
+            $sformatf("the done report did not come at cycle %0d, %0d cycles after the pilots as measured", due_edge, offset));
+      wait_cycles(16);
+      rst_dsp_n = 1'b1;
+      reset_shadow_dsp();
+      delay_epoch++;
+      wait_ring_cycles(ALLOW_RING + 4);
+
+      // the next burst turns the other way, so a word left from the held burst would ruin it
+      orphan = add_burst(64, pick_onu(r + 2), 0, 16, -190.0, 0, 48);
+      assert_edge = (pilot_start(orphan) >>> 3) + 48;
+      release_edge = assert_edge + 32;
+      wait_until_cycle(assert_edge);
+      check("held_plan", descs[bursts[orphan].desc].state == D_ACCEPTED, "the orphan's descriptor was not taken before the clk_h reset");
+      rst_h_n = 1'b0;
+      lose_h_descriptors();
+      mac_hold_waive = 1'b1;
+      idle_h_from = cycle + ALLOW_H;
+      idle_h_to = 1 << 30;
+      bursts[orphan].payload_required = 1'b1;
+      bursts[orphan].cut_allowed = 1'b0;
+      wait_until_cycle(release_edge);
+      idle_h_to = cycle + 1;
+      rst_h_n = 1'b1;
+      shadow_h_config = 32'd8;
+      wait_cycles(2 * ALLOW_H);
+      mac_hold_waive = 1'b0;
+      drain(40);
+      check("held_word_cleared", bursts[orphan].ended && bursts[orphan].words == bursts[orphan].length,
+            $sformatf("the orphan burst after the clk_dsp reset left %0d of %0d words", bursts[orphan].words, bursts[orphan].length));
+    end
+  endtask
+
   // A burst whose payload holds stretches that repeat at the lag, with a descriptor for the
   // plateau of each stretch. Every one of them is expected to be aborted by a clk_dsp reset.
   // Returns the edge of the last stretch.
@@ -2753,17 +2878,18 @@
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
 
@@ -2780,10 +2906,8 @@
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
@@ -2795,10 +2919,10 @@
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
@@ -2823,6 +2947,8 @@
     require("onu_table_cleared");
     require("orphan_payload");
     require("plateau_count");
+    require("strobe_one_reset");
+    require("read_cut_by_reset");
     watchdog_cycles = 16000;
     open_test(16, 8'h31, 8'h52, 8'h73, 8'h94);
     ring_write(16'h1000, 32'd10);
@@ -2855,6 +2981,7 @@
     fec_waive_until = 1 << 30;
     wait_ring_cycles(ALLOW_RING + 2);
     ring_into_reset(1);
+    send_strobe(1'b0, 2);
     wait_cycles(40);
 
     idle_h_to = cycle + 1;
@@ -2877,9 +3004,12 @@
     wait_ring_cycles(ALLOW_RING);
     expect_register("register_reset", 16'h1000, 32'hf, 32'd8);
     expect_register("onu_table_cleared", 16'h1400 + 4 * 8'he5, 32'h01ff_ffff, 32'h0000_0000);
+    expect_register("strobe_one_reset", 16'h0008, 32'h1, 32'd1);
+    ring_write(16'h0008, 32'd1);
     drain();
     final_registers(-1, 1'b1);
     reset_h_queued_word();
+    read_cut_by_reset();
     close_test();
   endtask
 
@@ -2943,6 +3073,49 @@
     expect_register("plateau_count", 16'h000c, 32'hffff, bursts.size() - first_index);
   endtask
 
+  // A read that the node has taken when its domain enters reset cannot complete, so the
+  // fetch that follows must show the result error and no data.
+  task automatic read_cut_by_reset();
+    logic [7:0]  status;
+    logic [31:0] rdata;
+    bit          seen;
+
+    drain(40);
+
+    // clk_h register read
+    mac_hold_waive = 1'b1;
+    ring_reset_h_in_frame = 1'b1;
+    ring_frame(8'd0, 16'h1000, 8'h02, 32'd0, status, rdata, seen);
+    idle_h_from = cycle + ALLOW_H;
+    idle_h_to = 1 << 30;
+    check("read_cut_by_reset", seen && status[4], $sformatf("read of h_config ahead of the clk_h reset gave status %h", status));
+    wait_ring_cycles(RING_BOUND + 4);
+    ring_frame(8'd0, 16'h0000, 8'h03, 32'd0, status, rdata, seen);
+    check("read_cut_by_reset", seen && status[7] && !status[6] && rdata == 32'd0,
+          $sformatf("fetch after a read cut by the clk_h reset gave status %h data %h", status, rdata));
+    idle_h_to = cycle + 1;
+    rst_h_n = 1'b1;
+    shadow_h_config = 32'd8;
+    wait_cycles(2 * ALLOW_H);
+    mac_hold_waive = 1'b0;
+
+    // clk_dsp register read
+    wait_ring_cycles(ALLOW_RING);
+    ring_reset_dsp_in_frame = 1'b1;
+    ring_frame(8'd0, 16'h000c, 8'h02, 32'd0, status, rdata, seen);
+    check("read_cut_by_reset", seen && status[4], $sformatf("read of plateau_count ahead of the clk_dsp reset gave status %h", status));
+    wait_ring_cycles(RING_BOUND + 4);
+    ring_frame(8'd0, 16'h0000, 8'h03, 32'd0, status, rdata, seen);
+    check("read_cut_by_reset", seen && status[7] && !status[6] && rdata == 32'd0,
+          $sformatf("fetch after a read cut by the clk_dsp reset gave status %h data %h", status, rdata));
+    rst_dsp_n = 1'b1;
+    reset_shadow_dsp();
+    delay_epoch++;
+    wait_ring_cycles(ALLOW_RING + 4);
+    expect_register("register_reset", 16'h0000, 32'h000f_ff73, 32'h0000_4051);
+    expect_register("register_reset", 16'h1000, 32'hf, 32'd8);
+  endtask
+
   // RESET OF CLK_Q ALONE
   task automatic test_reset_q();
     int victim;
@@ -2952,6 +3125,7 @@
     require_common();
     require("idle_in_reset");
     require("words_after_reset");
+    require("strobe_one_reset");
     watchdog_cycles = 7000;
     open_test(16, 8'h15, 8'h26, 8'h37, 8'h48);
     for (int i = 0; i < 4; i++) begin
@@ -2970,7 +3144,9 @@
     bursts[victim].cut_allowed = 1'b1;
     bursts[victim].residual_check = 1'b0;
     fec_waive_until = 1 << 30;
-    wait_cycles(64);
+    wait_cycles(8);
+    send_strobe(1'b0, 1);
+    wait_until_cycle(assert_cycle + 64);
     idle_q_to = cycle + 1;
     rst_q_n = 1'b1;
     release_cycle = cycle;
@@ -2979,6 +3155,8 @@
     check("words_after_reset", bursts[victim].ended && bursts[victim].last_word == bursts[victim].length - 1 &&
           bursts[victim].words < bursts[victim].length,
           $sformatf("cut payload: %0d of %0d words, last word %0d", bursts[victim].words, bursts[victim].length, bursts[victim].last_word));
+    expect_register("strobe_one_reset", 16'h0008, 32'h1, 32'd1);
+    ring_write(16'h0008, 32'd1);
     final_registers(0, 1'b1);
     close_test();
   endtask
@@ -3007,6 +3185,7 @@
     require("ring_result_dropped");
     require("ring_handshake_completes");
     require("first_cycle_after_reset");
+    require("memory_write_lands");
     watchdog_cycles = 30000;
     power_up();
     ring_done = 1'b0;
@@ -3047,9 +3226,77 @@
     join
     check("ring_plan", ring_done, "the ring reset did not happen during the case");
     ring_reset_in_memory_wait();
+    for (int trial = 0; trial < 4; trial++) begin
+      write_across_ring_reset(trial);
+    end
     close_test();
   endtask
 
+  int mem_first = 2;                     // clk_dsp cycles from the pilots' beat plus D to the first trial's write
+  int mem_step = 1;                      // and from one trial's write to the next
+
+  initial begin
+    void'($value$plusargs("mem_first=%d", mem_first));
+    void'($value$plusargs("mem_step=%d", mem_step));
+  end
+
+  // A pilot memory write that waits while the cross-correlator reads a sequence of 512 pilots.
+  // The node resets for one ring cycle right after the write's frame, and a read of another pilot
+  // word follows as soon as the node takes frames again. The write must land at its own word and
+  // the read must return the other. The writes reach the node 2 to 5 clk_dsp cycles after the
+  // pilots' beat plus D, one trial a cycle later than the one before: in a hand run a write posted
+  // so waited about 60 cycles before it completed, so the read's frame comes while it waits. The
+  // bench sees only the ports, so it does not tell which trials met the wait.
+  task automatic write_across_ring_reset(int trial);
+    int          index;
+    int          read_start;
+    logic [15:0] write_address;
+    logic [15:0] read_address;
+    logic [31:0] data;
+
+    watchdog_cycles = cycle + 6000;
+    write_address = 16'h0400 + 4 * (200 + trial);
+    read_address = 16'h0400 + 4 * (220 + trial);
+    data = hash(seed, 32'h77e0, trial);
+    ring_write(write_address, ~data);
+    ring_write(read_address, data ^ 32'h0f0f_0f0f);
+    index = add_burst(64, pick_onu(trial), 2, 2, pick_frequency(trial, 200.0), trial % 4, 48);
+    read_start = (pilot_start(index) + shadow_delay_symbols()) >>> 3;
+
+    // the write's last byte goes in about 62 clk_dsp cycles after it is posted
+    wait_until_cycle(read_start + mem_step * trial + mem_first - 62);
+    fork
+      void'(ring_post(RING_FRAME, 8'd0, write_address, 8'h01, data, -1, 8));
+      begin
+        do begin
+          @(posedge clk_ring);
+        end while (i_ring_frame !== 1'b1);
+        repeat (7) begin
+          @(posedge clk_ring);
+        end
+        @(negedge clk_ring);
+        rst_ring_n = 1'b0;
+        ring_check_enable = 1'b0;
+        ring_lenient = 1'b1;
+        @(negedge clk_ring);
+        rst_ring_n = 1'b1;
+        repeat (3) begin
+          @(negedge clk_ring);
+        end
+        void'(ring_post(RING_FRAME, 8'd0, read_address, 8'h02, 32'd0, -1, 8));
+      end
+    join
+    while (ring_requests.size() > 0 || ring_completed < ring_issued) begin
+      @(negedge clk_ring);
+    end
+    ring_lenient = 1'b0;
+    wait_ring_cycles(ALLOW_RING);
+    ring_check_enable = 1'b1;
+    expect_register("memory_write_lands", write_address, 32'hffff_ffff, data);
+    expect_register("memory_write_lands", read_address, 32'hffff_ffff, data ^ 32'h0f0f_0f0f);
+    drain(40);
+  endtask
+
   // A pilot memory write that waits for the cross-correlator to finish reading a sequence when
   // the node resets. The write must still be done on the clk_dsp side.
   task automatic ring_reset_in_memory_wait();
@@ -3214,6 +3461,7 @@
 
     require_common();
     require("no_extra_payload");
+    require("event_lost");
     require("dropped_plateaus");
     require("plateau_count");
     require("status_register");
@@ -3228,7 +3476,12 @@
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
@@ -3298,6 +3551,8 @@
     forgotten_window();
     captures_behind_head();
     missed_search();
+    held_pairing();
+    late_descriptor();
     close_test();
   endtask
 
@@ -3327,42 +3582,65 @@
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
@@ -3378,10 +3656,9 @@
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
@@ -3440,12 +3717,15 @@
   // descriptors are still queued when the first plateau arrives.
   task automatic event_queue_overflow();
     logic [31:0] count_before;
+    logic [31:0] dropped_before;
+    logic [31:0] dropped_after;
     bit          ok;
     int          a0;
     int          first_ts;
 
     ring_write(16'h1000, 32'd15);
     ring_read(16'h000c, count_before, ok);
+    ring_read(16'h1004, dropped_before, ok);
     a0 = 8 * (cycle + 80);
     first_ts = frame_index(a0) >>> 4;
     for (int k = 0; k < 8; k++) begin
@@ -3458,6 +3738,12 @@
     drain();
     expect_register("plateau_count", 16'h000c, 32'hffff, count_before + 12);
     expect_register("event_overflow", 16'h1008, 32'h1, 32'd1);
+
+    // nothing pairs here, so an event lost at the full queue is one that no drop counts
+    ring_read(16'h1004, dropped_after, ok);
+    check("event_lost", ok && ((dropped_after - dropped_before) & 32'hffff) < 12,
+          $sformatf("%0d of 12 plateau events counted as dropped although the event queue overflowed",
+                    (dropped_after - dropped_before) & 32'hffff));
     ring_write(16'h1008, 32'd0);
     expect_register("sticky_write_zero", 16'h1008, 32'h1, 32'd1);
     ring_write(16'h1008, 32'd1);
@@ -3479,6 +3765,7 @@
     require("case_report");
     require("payload_match");
     require("overrun_report");
+    require("overrun_report_order");
     require("xcorr_overrun");
     require("plateau_count");
     watchdog_cycles = 30000;
@@ -3512,6 +3799,8 @@
     overrun_at_tag_ten();
     final_registers(0, 1'b0);
     expect_register("plateau_count", 16'h000c, 32'hffff, count_segments(SEG_BURST) + 1);
+    refused_while_busy();
+    refused_full_table();
     close_test();
   endtask
 
@@ -3550,6 +3839,86 @@
     ring_write(16'h0008, 32'h4);
   endtask
 
+  // A plateau inside a burst's pilots brings a coarse word while that burst is still being
+  // correlated. The new burst is refused as an overrun, and the burst in progress keeps its own
+  // ONU and word.
+  task automatic refused_while_busy();
+    int index;
+    int sw;
+    int start;
+    int d;
+
+    for (int word = 0; word < 64; word++) begin
+      pilot_image[1][64 + word] = (word >= 24 && word < 36) ? pilot_image[0][88 + word % 2] : pilot_image[0][64 + word];
+    end
+    watchdog_cycles = cycle + 20000;
+    load_pilots(1, 64, 64);
+    index = add_burst_slot(64, 8'h0b, 2, 2, -120.0, 4, 1);
+
+    // The refused coarse word still loads the NCO in the middle of these pilots, so only the
+    // framing and ONU of this payload and the status of its report are known.
+    descs[bursts[index].desc].burst = -1;
+    sw = find_plateau(pilot_start(index) + 100, pilot_start(index) + 400, 1'b1);
+    start = frame_index(sw) >>> 4;
+    check("overrun_plan", sw > pilot_start(index) + 200 && sw < pilot_start(index) + 300,
+          $sformatf("no plateau in the repeating pilot words (s_w %0d, pilots at %0d)", sw, pilot_start(index)));
+    d = add_descriptor_raw(descriptor_word(8'h0e, start, 1, 0, 0, 1), -1, start - 30, ST_ABORT, 1'b1);
+    drain();
+    check("overrun_report", descs[d].state == D_REPORTED && descs[d].report[9:8] == 2'd3,
+          $sformatf("descriptor of the burst refused during a correlation reported %s", hex64(descs[d].report)));
+    check("overrun_report", descs[bursts[index].desc].state == D_REPORTED && descs[bursts[index].desc].report[9:8] == 2'd0,
+          $sformatf("burst correlated through the refusal reported %s", hex64(descs[bursts[index].desc].report)));
+    expect_register("xcorr_overrun", 16'h0008, 32'h4, 32'h4);
+    ring_write(16'h0008, 32'hc);
+  endtask
+
+  // A burst and fourteen plateaus in its payload fill the table of bursts in flight, so the next
+  // burst pairs with the last tag. The plateaus' coarse words wait behind the payload and are
+  // refused, each with its own tag, while the burst with the last tag runs normally.
+  task automatic refused_full_table();
+    int host;
+    int first_desc;
+    int last_desc;
+    int last;
+    int order [$];
+    bit noted [14];
+
+    watchdog_cycles = cycle + 20000;
+    first_desc = descs.size() + 1;
+    void'(add_host_with_plateaus(14, 48, 8'h70, host));
+    last_desc = descs.size() - 1;
+    bursts[host].payload_required = 1'b1;
+    bursts[host].cut_allowed = 1'b0;
+    bursts[host].residual_check = 1'b1;
+    descs[bursts[host].desc].status_mask = ST_DONE;
+    last = add_burst(1024, 8'h0a, 0, 2, 150.0, 0, 48);
+
+    // aborted reports leave the fine exit in the order of their pairing
+    noted = '{default: 1'b0};
+    while (!all_done()) begin
+      @(negedge clk_dsp);
+      for (int i = first_desc; i <= last_desc; i++) begin
+        if (descs[i].state == D_REPORTED && !noted[i - first_desc]) begin
+          noted[i - first_desc] = 1'b1;
+          order.push_back(i);
+        end
+      end
+    end
+    wait_cycles(200);
+    foreach (order[j]) begin
+      check("overrun_report_order", order[j] == first_desc + j,
+            $sformatf("aborted report %0d of the refused plateaus belongs to descriptor %0d", j, order[j]));
+    end
+    for (int i = first_desc; i <= last_desc; i++) begin
+      check("overrun_report", descs[i].state == D_REPORTED && descs[i].report[9:8] == 2'd3,
+            $sformatf("descriptor %0d of a refused plateau reported %s", i, hex64(descs[i].report)));
+    end
+    check("overrun_report", descs[bursts[last].desc].report[9:8] == 2'd0 && descs[bursts[host].desc].report[9:8] == 2'd0,
+          "a burst around the refused plateaus did not complete");
+    expect_register("xcorr_overrun", 16'h0008, 32'h4, 32'h4);
+    ring_write(16'h0008, 32'hc);
+  endtask
+
   // CORDIC ENTRY MEETINGS AND THE SHORTEST PREAMBLE
   task automatic test_cordic_meet();
     require_common();
@@ -3798,6 +4167,259 @@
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
@@ -3812,6 +4434,8 @@
       "pilot_rewrite": test_pilot_rewrite();
       "polarization": test_polarization();
       "valid_gaps": test_valid_gaps();
+      "held_pairing": test_held_pairing();
+      "late_descriptor": test_late_descriptor();
       default: begin
         check("test_name", 1'b0, $sformatf("unknown test %s", test_name));
       end
@@ -3830,6 +4454,8 @@
     void'($value$plusargs("cases=%s", case_directory));
     void'($value$plusargs("payload_shift=%d", payload_shift));
     void'($value$plusargs("missed_plateaus=%d", missed_plateaus));
+    void'($value$plusargs("missed_pilot_distance=%d", missed_pilot_distance));
+    void'($value$plusargs("pulse_lead=%d", pulse_lead));
     keep_going = $test$plusargs("keep_going");
     verbose = $test$plusargs("verbose");
     make_pilot_images();
