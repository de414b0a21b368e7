--- a/rtl/cfo_ring_dsp.sv
+++ b/rtl/cfo_ring_dsp.sv
@@ -31,7 +31,9 @@
   logic [31:0] register_wdata;
   logic [31:0] register_rdata;
 
-  cfo_ring_target u_target (
+  cfo_ring_target #(
+    .HOLD_CYCLES (24)
+  ) u_target (
     .clk            (clk_dsp),
     .reset          (reset_dsp_ring),
     .request        (request),
--- a/rtl/cfo_ring_h.sv
+++ b/rtl/cfo_ring_h.sv
@@ -25,7 +25,9 @@
   logic [31:0] register_wdata;
   logic [31:0] register_rdata;
 
-  cfo_ring_target u_target (
+  cfo_ring_target #(
+    .HOLD_CYCLES (12)
+  ) u_target (
     .clk            (clk_h),
     .reset          (reset_h_ring),
     .request        (request),
--- a/rtl/cfo_ring_node.sv
+++ b/rtl/cfo_ring_node.sv
@@ -173,7 +173,8 @@
   assign selected_ready = access_h ? h_ready : dsp_ready;
 
   // The request rises one cycle after the access registers settle, so the held data
-  // crosses well ahead of the synchronized request.
+  // crosses well ahead of the synchronized request. Ready is watched from the command byte
+  // on, because the domain lowers it for every reset and a write that saw it drop is dropped.
   always_ff @(posedge clk_ring) begin
     if (reset_ring) begin
       state <= IDLE;
@@ -195,6 +196,8 @@
         COLLECT: begin
           if (i_ring_frame) begin
             state <= IDLE;
+          end else if (!selected_ready) begin
+            state <= RELEASE;
           end else if (mine && byte_index == 3'd7) begin
             state <= LAUNCH;
           end
@@ -206,7 +209,9 @@
             h_request <= access_h;
           end else begin
             state <= RELEASE;
-            result_error <= ~access_write;
+            if (!access_write) begin
+              result_error <= 1'b1;
+            end
           end
         end
         REQUEST: begin
@@ -214,12 +219,16 @@
             state <= RELEASE;
             dsp_request <= 1'b0;
             h_request <= 1'b0;
-            result_valid <= ~access_write;
+            if (!access_write) begin
+              result_valid <= 1'b1;
+            end
           end else if (!selected_ready) begin
             state <= RELEASE;
             dsp_request <= 1'b0;
             h_request <= 1'b0;
-            result_error <= ~access_write;
+            if (!access_write) begin
+              result_error <= 1'b1;
+            end
           end
         end
         default: begin
--- a/rtl/cfo_ring_target.sv
+++ b/rtl/cfo_ring_target.sv
@@ -1,5 +1,7 @@
 // Domain side of a ring handshake: register strobes and the memory port.
-module cfo_ring_target (
+module cfo_ring_target #(
+  parameter int HOLD_CYCLES = 24  // ready low from the start of a reset, in cycles of clk
+) (
   input  logic        clk,
   input  logic        reset,
   input  logic        request,          // synchronized
@@ -29,6 +31,7 @@
   logic       dropped;     // request fell while the memory was busy
   logic       start;
   logic       memory_access;
+  logic [HOLD_CYCLES-1:0] hold;
 
   // After a reset the side waits for the request to fall once, so a request left up
   // from before the reset is never taken as a new one.
@@ -41,6 +44,15 @@
   assign register_index = access_address[1:0];
   assign register_wdata = access_wdata;
 
+  // READY HOLD
+
+  // Ones are loaded as ready falls at the start of a reset and shift out, so ready stays low for
+  // at least HOLD_CYCLES, three clk_ring periods. The ring node then sees every reset, however
+  // short, and a request that it raised before seeing one arrives while ready is still low.
+  always_ff @(posedge clk) begin
+    hold <= {hold[HOLD_CYCLES-2:0], 1'b0} | {HOLD_CYCLES{reset & ready}};
+  end
+
   // HANDSHAKE
 
   always_ff @(posedge clk) begin
@@ -51,7 +63,7 @@
       memory_req <= 1'b0;
       dropped <= 1'b0;
     end else begin
-      if (!request) begin
+      if (!request && !hold[HOLD_CYCLES-1]) begin
         ready <= 1'b1;
       end
       case (state)
--- a/rtl/cfo_derotator_loader.sv
+++ b/rtl/cfo_derotator_loader.sv
@@ -86,13 +86,16 @@
   assign pop = coarse_load;
   assign mark_orphan = h_phase && reset_h;
 
-  // The pilot search writes s_r over s_w. A push meets a write-back on one entry only when 16
-  // entries wait unsearched, which would already overflow the queue.
+  // The pilot search writes s_r over s_w. A push and a write-back in one cycle go to two
+  // entries and both are taken. They meet on one entry only when 16 entries wait unsearched,
+  // which would already overflow the queue.
   always_ff @(posedge clk_dsp) begin
-    if (push) begin
-      entry_pos[write_index] <= cw_pos;
-    end else if (sq_done) begin
-      entry_pos[sq_done_index] <= sq_done_pos;
+    for (int index = 0; index < DEPTH; index++) begin
+      if (push && write_index == 4'(index)) begin
+        entry_pos[index] <= cw_pos;
+      end else if (sq_done && sq_done_index == 4'(index)) begin
+        entry_pos[index] <= sq_done_pos;
+      end
     end
   end
 
--- a/rtl/cfo_xcorr.sv
+++ b/rtl/cfo_xcorr.sv
@@ -411,6 +411,7 @@
   logic       vector_orphan;
   logic       vector_missed;
   logic       vector_pending;
+  logic       vector_out;
   logic [3:0] vector_tag;
   logic [4:0] vector_hypothesis;
 
@@ -428,7 +429,7 @@
       end
       if (fine_stage[1] && !vector_orphan && !reset_h_xcorr) begin
         vector_pending <= 1'b1;
-      end else if (h_phase || reset_h_xcorr) begin
+      end else if (vector_out || reset_h_xcorr) begin
         vector_pending <= 1'b0;
       end
     end
@@ -444,38 +445,56 @@
 
   // OVERRUN
 
-  // Refused bursts wait by tag and go out between fine vectors, which always go first. A
-  // clk_h reset drops them with the tags they carry.
-  logic [15:0] overrun_tags;
-  logic [3:0]  overrun_tag;
-  logic        overrun_out;
-  logic        overrun_pulse;
-
-  always_comb begin
-    overrun_tag = '0;
-    for (int tag = 15; tag >= 0; tag--) begin
-      if (overrun_tags[tag]) begin
-        overrun_tag = 4'(tag);
-      end
+  // Refused bursts and the fine vectors of accepted ones leave in the order in which their
+  // coarse words loaded. The order queue holds a refused burst's tag, or a mark for an accepted
+  // burst, and a mark waits at the head until that burst's vector is pending. A clk_h reset
+  // empties the queue, since the estimator forgets every tag in it.
+  localparam int ORDER_DEPTH = 16;
+
+  logic [3:0]             order_tag [ORDER_DEPTH];
+  logic [ORDER_DEPTH-1:0] order_mark;
+  logic [3:0]             order_write;
+  logic [3:0]             order_read;
+  logic [4:0]             order_count;
+  logic                   order_push;
+  logic                   order_pop;
+  logic                   head_mark;
+  logic                   overrun_out;
+  logic                   overrun_pulse;
+
+  assign order_push = bs_valid && !bs_orphan && !reset_h_xcorr;
+  assign head_mark = order_mark[order_read];
+  assign vector_out = h_phase && order_count != '0 && head_mark && vector_pending;
+  assign overrun_out = h_phase && order_count != '0 && !head_mark;
+  assign order_pop = vector_out || overrun_out;
+
+  always_ff @(posedge clk_dsp) begin
+    if (order_push) begin
+      order_tag[order_write] <= bs_tag;
+      order_mark[order_write] <= start_accepted;
     end
   end
 
-  assign overrun_out = h_phase && !vector_pending && overrun_tags != '0;
+  always_ff @(posedge clk_dsp) begin
+    if (reset_dsp_xcorr || reset_h_xcorr) begin
+      order_write <= '0;
+      order_read <= '0;
+      order_count <= '0;
+    end else begin
+      if (order_push) begin
+        order_write <= order_write + 4'd1;
+      end
+      if (order_pop) begin
+        order_read <= order_read + 4'd1;
+      end
+      order_count <= order_count + 5'(order_push) - 5'(order_pop);
+    end
+  end
 
   always_ff @(posedge clk_dsp) begin
     if (reset_dsp_xcorr) begin
-      overrun_tags <= '0;
       overrun_pulse <= 1'b0;
     end else begin
-      for (int tag = 0; tag < 16; tag++) begin
-        if (reset_h_xcorr) begin
-          overrun_tags[tag] <= 1'b0;
-        end else if (start_refused && !bs_orphan && bs_tag == 4'(tag)) begin
-          overrun_tags[tag] <= 1'b1;
-        end else if (overrun_out && overrun_tag == 4'(tag)) begin
-          overrun_tags[tag] <= 1'b0;
-        end
-      end
       overrun_pulse <= start_refused;
     end
   end
@@ -493,13 +512,13 @@
     if (reset_dsp_xcorr) begin
       fv_pending <= 1'b0;
     end else if (h_phase) begin
-      fv_pending <= (vector_pending || overrun_tags != '0) && !reset_h_xcorr;
+      fv_pending <= order_pop && !reset_h_xcorr;
     end
   end
 
   always_ff @(posedge clk_dsp) begin
     if (h_phase) begin
-      if (vector_pending) begin
+      if (vector_out) begin
         fv_re <= vector_re;
         fv_im <= vector_im;
         fv_tag <= vector_tag;
@@ -508,8 +527,8 @@
       end else begin
         fv_re <= '0;
         fv_im <= '0;
-        fv_tag <= overrun_tag;
-        fv_overrun <= overrun_tags != '0;
+        fv_tag <= overrun_out ? order_tag[order_read] : 4'd0;
+        fv_overrun <= overrun_out;
         fv_hypothesis <= '0;
       end
     end
@@ -538,7 +557,12 @@
 
   no_vector_after_clk_h_reset: assert property (
     @(posedge clk_dsp) disable iff (reset_dsp_xcorr !== 1'b0)
-    reset_h_xcorr && !reset_dsp_xcorr |=> burst_orphan && vector_orphan && !vector_pending && overrun_tags == '0
+    reset_h_xcorr && !reset_dsp_xcorr |=> burst_orphan && vector_orphan && !vector_pending && order_count == '0
   ) else $error("a burst from before the clk_h reset can still send a fine vector");
 
+  order_queue_room: assert property (
+    @(posedge clk_dsp) disable iff (reset_dsp_xcorr !== 1'b0)
+    order_push |-> order_count < 5'(ORDER_DEPTH) || order_pop
+  ) else $error("fine vector order queue overflow");
+
 endmodule
