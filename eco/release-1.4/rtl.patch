diff --git a/rtl/top/register_block.sv b/rtl/top/register_block.sv
index 56d8895..c973748 100644
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -38,7 +38,7 @@ module register_block
   input  logic [15:0]      bin
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h54444302;
+  localparam logic [31:0] IDENTIFIER = 32'h54444303;
   localparam logic [31:0] BUILD = {16'h0000, 4'(SITES), 4'(LANES), 8'(HIST_BINS)};
   localparam int COUNTERS = 8;
 
@@ -263,7 +263,7 @@ module register_block
         site_bins[4*s +: 4] <= '0;
       end else if (bin_loaded && last_bin[4*s +: 4] != 4'd0) begin
         site_bins[4*s +: 4] <= last_bin[4*s +: 4];
-      end else if (site_bins_clear) begin
+      end else if (site_bins_clear && request_wdata[s]) begin
         site_bins[4*s +: 4] <= '0;
       end
     end
