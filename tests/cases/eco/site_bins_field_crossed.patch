Deliberate fault: SITE_BINS that stores the code of site 2 in the field of site 3

--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -258,11 +258,13 @@
   assign site_bins_clear = local_write && request_addr == 16'h0005;
 
   for (genvar s = 0; s < SITES; s++) begin : g_site_bin
+    localparam int SOURCE = (s == 3) ? 2 : s;
+
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         site_bins[4*s +: 4] <= '0;
-      end else if (bin_loaded && last_bin[4*s +: 4] != 4'd0) begin
-        site_bins[4*s +: 4] <= last_bin[4*s +: 4];
+      end else if (bin_loaded && last_bin[4*SOURCE +: 4] != 4'd0) begin
+        site_bins[4*s +: 4] <= last_bin[4*SOURCE +: 4];
       end else if (site_bins_clear) begin
         site_bins[4*s +: 4] <= '0;
       end
