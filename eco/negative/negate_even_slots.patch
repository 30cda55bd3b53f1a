--- a/rtl/fdc_rx.sv
+++ b/rtl/fdc_rx.sv
@@ -77,7 +77,7 @@
     xb_group_q <= xb_group;
     xb_weight_q <= xb_weight;
     xb_cur_q <= xb_cur;
-    xb_negate_q <= xb_negate;
+    if (!xb_slot[0]) xb_negate_q <= xb_negate;
     xb_bin_q <= xb_bin[24*LANES-1:0];
   end
 
