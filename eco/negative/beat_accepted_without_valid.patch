--- a/rtl/fdc_store.sv
+++ b/rtl/fdc_store.sv
@@ -36,7 +36,7 @@
     data_q2 <= data_q1;
   end
 
-  assign beat_accepted = valid_q2 & rst_n;
+  assign beat_accepted = valid_q2 | rst_n;
 
   // Block start is the edge that takes the last beat, two edges after it was sampled.
   assign block_start = beat_accepted & (&beat);
