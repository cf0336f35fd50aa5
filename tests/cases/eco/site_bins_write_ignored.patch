Deliberate fault: SITE_BINS that a write does not clear

--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -255,7 +255,7 @@
   assign bin_loaded = bin_toggle != bin_seen;
 
   // Last verdict of each site, a new verdict winning over a clear
-  assign site_bins_clear = local_write && request_addr == 16'h0005;
+  assign site_bins_clear = 1'b0;
 
   for (genvar s = 0; s < SITES; s++) begin : g_site_bin
     always_ff @(posedge clk or negedge rst_n) begin
