--- a/rtl/fdc_cfg.sv
+++ b/rtl/fdc_cfg.sv
@@ -100,7 +100,7 @@
   assign write_cancel = write_ready & write_allowed & write_withdraw;
 
   // A withdraw loses to a block start that takes the set at the same edge.
-  assign withdraw_allowed = commit_pending & ~commit_done & ~commit_load;
+  assign withdraw_allowed = commit_pending & ~commit_done;
 
   always_comb begin
     if (!write_mapped) begin
