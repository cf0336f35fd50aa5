Deliberate fault: ID that still reads release 1.3's 0x54444302

--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -38,7 +38,7 @@ module register_block
   input  logic [15:0]      bin
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h54444303;
+  localparam logic [31:0] IDENTIFIER = 32'h54444302;
   localparam logic [31:0] BUILD = {16'h0000, 4'(SITES), 4'(LANES), 8'(HIST_BINS)};
   localparam int COUNTERS = 8;
 
