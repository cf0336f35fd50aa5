diff --git a/rtl/top/register_block.sv b/rtl/top/register_block.sv
index f312068..56d8895 100644
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -38,7 +38,7 @@ module register_block
   input  logic [15:0]      bin
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h54444301;
+  localparam logic [31:0] IDENTIFIER = 32'h54444302;
   localparam logic [31:0] BUILD = {16'h0000, 4'(SITES), 4'(LANES), 8'(HIST_BINS)};
   localparam int COUNTERS = 8;
 
@@ -64,6 +64,11 @@ module register_block
   logic        command_seen;
   logic [15:0] last_command;
   logic [15:0] last_bin;
+  logic        bin_toggle;
+  logic        bin_seen;
+  logic        bin_loaded;
+  logic        site_bins_clear;
+  logic [15:0] site_bins;
   logic [15:0] counter [SITES][COUNTERS];
   logic [COUNTERS-1:0] counter_event [SITES];
   logic [31:0] read_data;
@@ -174,6 +179,8 @@ module register_block
         read_data = {15'd0, command_seen, last_command};
       end else if (request_addr[11:0] == 12'h004) begin
         read_data = {16'd0, last_bin};
+      end else if (request_addr[11:0] == 12'h005) begin
+        read_data = {16'd0, site_bins};
       end else if (request_addr[11:0] >= 12'h010 && request_addr[11:0] < 12'h030) begin
         read_data = {16'd0, counter[2'(request_addr[5:3] - 3'd2)][request_addr[2:0]]};
       end
@@ -228,6 +235,40 @@ module register_block
     end
   end
 
+  // Mark each load of LAST_BIN by a toggle beside it, so that the sequencer port nets get no new load
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bin_toggle <= 1'b0;
+    end else if (bin_valid) begin
+      bin_toggle <= !bin_toggle;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bin_seen <= 1'b0;
+    end else if (bin_loaded) begin
+      bin_seen <= bin_toggle;
+    end
+  end
+
+  assign bin_loaded = bin_toggle != bin_seen;
+
+  // Last verdict of each site, a new verdict winning over a clear
+  assign site_bins_clear = local_write && request_addr == 16'h0005;
+
+  for (genvar s = 0; s < SITES; s++) begin : g_site_bin
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        site_bins[4*s +: 4] <= '0;
+      end else if (bin_loaded && last_bin[4*s +: 4] != 4'd0) begin
+        site_bins[4*s +: 4] <= last_bin[4*s +: 4];
+      end else if (site_bins_clear) begin
+        site_bins[4*s +: 4] <= '0;
+      end
+    end
+  end
+
   // Site counters, saturating and cleared by a write
   always_comb begin
     for (int s = 0; s < SITES; s++) begin
