--- a/rtl/fdc_cfg.sv
+++ b/rtl/fdc_cfg.sv
@@ -38,7 +38,7 @@
 
   // The ID's upper three bytes; its low byte is the revision field.
   localparam logic [23:0] IDENTITY = 24'h46_4443;
-  localparam logic [7:0] REVISION = 8'h03;
+  localparam logic [7:0] REVISION = 8'h04;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
@@ -49,6 +49,9 @@
   logic        write_allowed;
   logic        write_staged;
   logic        write_commit;
+  logic        write_withdraw;
+  logic        withdraw_allowed;
+  logic        write_cancel;
   logic        write_pointer;
   logic [1:0]  write_response;
   logic        read_ready;
@@ -68,10 +71,15 @@
   // write decode
   assign write_link = axi_awaddr[11:7] == 5'b00010;
   assign write_mapped = write_link | (axi_awaddr[11:2] <= 10'd2);
-  assign write_allowed = (&axi_wstrb) & (axi_awaddr[11:2] != 10'd0) & ~(commit_pending & axi_awaddr[11:2] != 10'd2);
+  assign write_withdraw = (axi_awaddr[11:2] == 10'd1) & axi_wdata[1] & ~axi_wdata[0];
+  assign write_allowed = (&axi_wstrb) & (axi_awaddr[11:2] != 10'd0) & ~(commit_pending & axi_awaddr[11:2] != 10'd2 & ~write_withdraw) & ~(write_withdraw & ~withdraw_allowed);
   assign write_staged = write_ready & write_allowed & write_link;
   assign write_commit = write_ready & write_allowed & (axi_awaddr[11:2] == 10'd1) & axi_wdata[0];
   assign write_pointer = write_ready & write_allowed & (axi_awaddr[11:2] == 10'd2);
+  assign write_cancel = write_ready & write_allowed & write_withdraw;
+
+  // A withdraw loses to a block start that takes the set at the same edge.
+  assign withdraw_allowed = commit_pending & ~commit_done & ~commit_load;
 
   always_comb begin
     if (!write_mapped) begin
@@ -123,12 +131,12 @@
     end
   end
 
-  // PENDING stays set until the core has taken the staging set.
+  // PENDING stays set until the core has taken the staging set or a withdraw clears it.
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
       commit_pending <= 1'b0;
     end else begin
-      commit_pending <= write_commit | (commit_pending & ~commit_done);
+      commit_pending <= write_commit | (commit_pending & ~commit_done & ~write_cancel);
     end
   end
 
