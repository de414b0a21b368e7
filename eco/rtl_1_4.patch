--- a/rtl/cfo_derotator.sv
+++ b/rtl/cfo_derotator.sv
@@ -22,6 +22,8 @@
   input  logic         dec_valid,
   input  logic [22:0]  dec_start,
   input  logic [11:0]  dec_length,
+  input  logic         dec_wait,
+  input  logic [19:0]  dec_point,
   output logic         sq_valid,
   output logic [3:0]   sq_index,
   output logic [22:0]  sq_pos,
@@ -82,6 +84,8 @@
     .dec_valid     (dec_valid),
     .dec_start     (dec_start),
     .dec_length    (dec_length),
+    .dec_wait      (dec_wait),
+    .dec_point     (dec_point),
     .sq_valid      (sq_valid),
     .sq_index      (sq_index),
     .sq_pos        (sq_pos),
--- a/rtl/cfo_derotator_loader.sv
+++ b/rtl/cfo_derotator_loader.sv
@@ -21,6 +21,8 @@
   input  logic        dec_valid,
   input  logic [22:0] dec_start,
   input  logic [11:0] dec_length,
+  input  logic        dec_wait,
+  input  logic [19:0] dec_point,
   output logic        sq_valid,
   output logic [3:0]  sq_index,
   output logic [22:0] sq_pos,
@@ -226,10 +228,17 @@
   logic [19:0] bound_beat;
   logic        bound_valid;
   logic        bound_reached;
+  logic        decision_wait;
   logic        coarse_due;
 
   assign bound_reached = reached(rd_beat_time, bound_beat);
 
+  // A word whose effect beat comes at or after the n_d beat of the burst being correlated waits
+  // until that burst's decision has set the bound. The decision follows n_d by a few beats and
+  // reaches this side later than the due flag is formed, so without the wait such a word would
+  // load unbounded over a decided burst.
+  assign decision_wait = (dec_wait && reached(rd_beat_time, dec_point - 20'd3)) || dec_valid || decision_new;
+
   always_ff @(posedge clk_dsp) begin
     if (decision_new) begin
       bound_beat <= payload_end;
@@ -256,6 +265,7 @@
                     && head_searched
                     && !coarse_due
                     && reached(rd_beat_time, head_effect)
+                    && !decision_wait
                     && (!bound_valid || bound_reached);
     end
   end
--- a/rtl/cfo_xcorr.sv
+++ b/rtl/cfo_xcorr.sv
@@ -33,6 +33,8 @@
   output logic [11:0]  dec_length,
   output logic [7:0]   dec_onu,
   output logic [4:0]   dec_hypothesis,
+  output logic         dec_wait,
+  output logic [19:0]  dec_point,
   output logic         fv_valid,
   output logic [17:0]  fv_re,
   output logic [17:0]  fv_im,
@@ -120,6 +122,13 @@
     end
   end
 
+  // Beat of n_d = s_0 + Np - 64
+  always_ff @(posedge clk_dsp) begin
+    if (start_accepted) begin
+      dec_point <= 20'((bs_pos - 23'(HALF) + (23'd128 << bs_pilots) - 23'd64) >> 3);
+    end
+  end
+
   always_ff @(posedge clk_dsp) begin
     if (start_accepted) begin
       burst_missed <= bs_missed;
@@ -371,6 +380,7 @@
   end
 
   assign dec_valid = dec_pending && !reset_dsp_xcorr;
+  assign dec_wait = busy && !selecting_second && !reset_dsp_xcorr;
 
   // CHOSEN SUMS
 
--- a/rtl/golmud_cfo.sv
+++ b/rtl/golmud_cfo.sv
@@ -174,6 +174,8 @@
   logic [11:0]  dec_length;
   logic [7:0]   dec_onu;
   logic [4:0]   dec_hypothesis;
+  logic         dec_wait;
+  logic [19:0]  dec_point;
 
   logic         fv_valid;
   logic [17:0]  fv_re;
@@ -309,6 +311,8 @@
     .dec_valid           (dec_valid),
     .dec_start           (dec_start),
     .dec_length          (dec_length),
+    .dec_wait            (dec_wait),
+    .dec_point           (dec_point),
     .sq_valid            (sq_valid),
     .sq_index            (sq_index),
     .sq_pos              (sq_pos),
@@ -370,6 +374,8 @@
     .dec_length         (dec_length),
     .dec_onu            (dec_onu),
     .dec_hypothesis     (dec_hypothesis),
+    .dec_wait           (dec_wait),
+    .dec_point          (dec_point),
     .fv_valid           (fv_valid),
     .fv_re              (fv_re),
     .fv_im              (fv_im),
