--- a/rtl/cfo_estimator.sv
+++ b/rtl/cfo_estimator.sv
@@ -458,7 +458,9 @@
   );
 
   // WORD OUTPUTS
-  assign cw_valid = coarse_done;
+  // A word that leaves while the clk_dsp leaf is seen comes from before that reset, which has
+  // already cleared the read side. Its own leaf can have released by then, so the valids are cut.
+  assign cw_valid = coarse_done && !dsp_in_reset;
   assign cw_word = coarse_word;
   assign cw_tag = coarse_tag_out;
   assign cw_pilots = coarse_fields_out[1:0];
@@ -467,7 +469,7 @@
   assign cw_slot = coarse_fields_out[25:22];
   assign cw_pos = coarse_fields_out[48:26];
 
-  assign fw_valid = fine_done;
+  assign fw_valid = fine_done && !dsp_in_reset;
   assign fw_word = fine_word;
   assign fw_tag = fine_exit_tag;
 
--- a/rtl/cfo_xcorr.sv
+++ b/rtl/cfo_xcorr.sv
@@ -550,8 +550,10 @@
 
   vector_follows_last_window: assert property (
     @(posedge clk_dsp) disable iff (reset_dsp_xcorr !== 1'b0)
-    $past(final_step && !burst_orphan, 5) && !$past(reset_h_xcorr, 1) && !$past(reset_h_xcorr, 2)
-      && !$past(reset_h_xcorr, 3) && !$past(reset_h_xcorr, 4) && !$past(reset_h_xcorr, 5)
+    $past(final_step && !burst_orphan, 5)
+      && !$past(reset_h_xcorr || reset_dsp_xcorr, 1) && !$past(reset_h_xcorr || reset_dsp_xcorr, 2)
+      && !$past(reset_h_xcorr || reset_dsp_xcorr, 3) && !$past(reset_h_xcorr || reset_dsp_xcorr, 4)
+      && !$past(reset_h_xcorr || reset_dsp_xcorr, 5)
       |-> fv_valid || $past(fv_valid)
   ) else $error("fine vector not sent within 5 cycles of the last window");
 
