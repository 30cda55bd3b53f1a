--- a/rtl/fdc_xbar.sv
+++ b/rtl/fdc_xbar.sv
@@ -28,7 +28,7 @@
   logic [31:0][5:0]  weight;
   logic [31:0]       current;
   logic [31:0]       correct;
-  logic [31:0]       phase;
+  logic [31:0]       phase = '0;
   logic [31:0]       offset_parity;
   logic              reading;
   logic [8:0]        cycle;
@@ -91,9 +91,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      phase <= '0;
-    end else if (block_start) begin
+    if (block_start) begin
       phase <= phase ^ offset_parity;
     end
   end
