--- a/rtl/fdc_sram_1p_256x128.sv
+++ b/rtl/fdc_sram_1p_256x128.sv
@@ -21,7 +21,7 @@
   // is clocked only in the cycles that read or write it.
   fdc_clock_gate u_gate (
     .clk       (clk),
-    .enable    (read_enable | write_enable),
+    .enable    (1'b1 | write_enable),
     .scan_en   (scan_en),
     .gated_clk (macro_clk)
   );
