--- a/rtl/fdc_lane.sv
+++ b/rtl/fdc_lane.sv
@@ -77,8 +77,8 @@
   endfunction
 
   always_ff @(posedge clk) begin
-    digits_re <= recode(sample[23:12], negate);
-    digits_im <= recode(sample[11:0], negate);
+    digits_re <= recode(negate ? -sample[23:12] : sample[23:12], 1'b0);
+    digits_im <= recode(negate ? -sample[11:0] : sample[11:0], 1'b0);
   end
 
   // Multiply by the transmitter sample
