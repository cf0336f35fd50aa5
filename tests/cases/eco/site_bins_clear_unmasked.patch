Deliberate fault: SITE_BINS that any write clears in every field, whatever its mask

--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -263,7 +263,7 @@ module register_block
         site_bins[4*s +: 4] <= '0;
       end else if (bin_loaded && last_bin[4*s +: 4] != 4'd0) begin
         site_bins[4*s +: 4] <= last_bin[4*s +: 4];
-      end else if (site_bins_clear && request_wdata[s]) begin
+      end else if (site_bins_clear) begin
         site_bins[4*s +: 4] <= '0;
       end
     end
