--- a/rtl/fdc_xbar.sv
+++ b/rtl/fdc_xbar.sv
@@ -89,7 +89,7 @@
   // after the core reset.
   always_comb begin
     for (int link = 0; link < 32; link++) begin
-      offset_parity[link] = commit_load ? staged_offset[link][0] : offset[link][0];
+      offset_parity[link] = offset[link][0];
     end
   end
 
