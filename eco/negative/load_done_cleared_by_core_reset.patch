--- a/rtl/fdc_rsp.sv
+++ b/rtl/fdc_rsp.sv
@@ -53,7 +53,7 @@
   // A core reset leaves the acknowledge set, since the request survives it
   // and a cleared acknowledge would load the pointer again after the reset.
   always_ff @(posedge clk) begin
-    load_done <= load_request & (load_done | load);
+    load_done <= load_request & rst_q2;
   end
 
   // port registers
