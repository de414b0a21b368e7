--- a/rtl/cfo_estimator.sv
+++ b/rtl/cfo_estimator.sv
@@ -605,6 +605,7 @@
   logic [3:0] queue_load;
   logic       credit_ok;
   logic       room_ok;
+  logic       retire_waiting;
 
   always_ff @(posedge clk_h) begin
     if (reset) begin
@@ -620,12 +621,16 @@
                   || (credit == 5'd15 && (!desc_transfer || report_pop))
                   || (credit == 5'd16 && report_pop && !desc_transfer);
 
+  // A retired descriptor keeps the ready low until its no-burst report is queued, so that error
+  // descriptors on every cycle cannot hold that report, and the next take, off the report queue.
+  assign retire_waiting = (take_valid && !take_pair) || retire_hold_valid;
+
   // The ready resets high, so that it is up in the first cycle after release.
   always_ff @(posedge clk_h) begin
     if (reset) begin
       desc_ready <= 1'b1;
     end else begin
-      desc_ready <= room_ok && credit_ok && !fine_stage_busy;
+      desc_ready <= room_ok && credit_ok && !fine_stage_busy && !retire_waiting;
     end
   end
 
