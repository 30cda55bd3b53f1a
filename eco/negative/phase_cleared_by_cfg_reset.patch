--- a/rtl/fdc_top.sv
+++ b/rtl/fdc_top.sv
@@ -145,6 +145,7 @@
   fdc_xbar u_xbar (
     .clk(clk),
     .rst_n(xbar_rst_n),
+    .cfg_rst_n(cfg_rst_q2),
     .block_start(block_start),
     .read_buffer(read_buffer),
     .commit_pending(commit_pending),
--- a/rtl/fdc_xbar.sv
+++ b/rtl/fdc_xbar.sv
@@ -3,6 +3,7 @@
 module fdc_xbar (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              cfg_rst_n,
   input  logic              block_start,
   input  logic              read_buffer,
   input  logic              commit_pending,
@@ -94,7 +95,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !cfg_rst_n) begin
       started <= 1'b0;
       phase <= '0;
     end else if (block_start) begin
