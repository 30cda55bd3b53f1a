diff -ru a/rtl/fdc_cfg.sv b/rtl/fdc_cfg.sv
--- a/rtl/fdc_cfg.sv
+++ b/rtl/fdc_cfg.sv
@@ -36,7 +36,7 @@
   input  logic [11:0]      pointer
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4644_4301;
+  localparam logic [31:0] IDENTITY = 32'h4644_4302;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
diff -ru a/rtl/fdc_rx.sv b/rtl/fdc_rx.sv
--- a/rtl/fdc_rx.sv
+++ b/rtl/fdc_rx.sv
@@ -129,9 +129,13 @@
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     assign write_request[lane] = rw_valid & (rw_addr[9:8] == 2'(lane));
 
+    // Clear the bank queue only where rw_ready is sampled 0
+    // That is two edges into the partition's reset, by which time the
+    // queue has written every word taken before the reset and the bank
+    // is no longer read, so a reset loses no queued word.
     fdc_bank u_bank (
       .clk           (clk),
-      .rst_n         (rst_q3),
+      .rst_n         (rw_ready),
       .scan_en       (scan_en),
       .read_enable   (bank_read),
       .read_address  (bank_address),
