--- a/rtl/fdc_cfg.sv
+++ b/rtl/fdc_cfg.sv
@@ -159,7 +159,7 @@
     if (!cfg_rst_n) begin
       commit_pending <= 1'b0;
     end else begin
-      commit_pending <= write_commit | (commit_pending & ~commit_done & ~write_cancel);
+      commit_pending <= write_commit | (commit_pending & ~commit_done & ~(write_cancel & cfg_accept));
     end
   end
 
