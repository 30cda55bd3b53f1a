--- a/rtl/fdc_xbar.sv
+++ b/rtl/fdc_xbar.sv
@@ -99,7 +99,7 @@
       phase <= '0;
     end else if (block_start) begin
       started <= 1'b1;
-      phase <= phase ^ (offset_parity & {32{started}});
+      phase <= phase ^ offset_parity;
     end
   end
 
