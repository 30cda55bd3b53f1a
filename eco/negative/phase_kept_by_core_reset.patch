--- a/rtl/fdc_xbar.sv
+++ b/rtl/fdc_xbar.sv
@@ -28,7 +28,7 @@
   logic [31:0][5:0]  weight;
   logic [31:0]       current;
   logic [31:0]       correct;
-  logic [31:0]       phase;
+  logic [31:0]       phase = '0;
   logic [31:0]       offset_parity;
   logic              started;
   logic              reading;
@@ -96,7 +96,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       started <= 1'b0;
-      phase <= '0;
     end else if (block_start) begin
       started <= 1'b1;
       phase <= phase ^ (offset_parity & {32{started}});
