diff --git a/model/okanagan_model_pkg.sv b/model/okanagan_model_pkg.sv
index 9a29161..ef88484 100644
--- a/model/okanagan_model_pkg.sv
+++ b/model/okanagan_model_pkg.sv
@@ -32,7 +32,7 @@ package okanagan_model_pkg;
   localparam int HISTOGRAM = 'h040;
   localparam int COLUMN_SUM = 'h800;
 
-  localparam bit [31:0] ID_VALUE = 32'h5444_4302;
+  localparam bit [31:0] ID_VALUE = 32'h5444_4303;
   localparam bit [15:0] SITE_BINS = 16'h0005;
   localparam int COUNT_MAX = 24'hFF_FFFF;
   localparam int COUNTER_MAX = 16'hFFFF;
@@ -530,7 +530,7 @@ package okanagan_model_pkg;
     bit [15:0] last_bin;
     bit [15:0] site_bins;
     int site_bins_edge;
-    bit [16:0] site_bins_due[int];
+    bit [19:0] site_bins_due[int];
     int next_step;
     int group_remaining[int];
     int group_code[int];
@@ -768,26 +768,27 @@ package okanagan_model_pkg;
     endfunction
 
     // SITE_BINS takes the codes of a word sampled at edge B at B+1, and a write taken at edge W
-    // clears it at W+1. Each due entry holds a clear flag over the word of that edge.
+    // clears the fields of the sites in its mask at W+1. Each due entry holds the clear mask over
+    // the word of that edge.
     function void site_bins_word(int sampled, bit [15:0] word);
-      bit [16:0] due;
+      bit [19:0] due;
       due = site_bins_due.exists(sampled + 1) ? site_bins_due[sampled + 1] : '0;
       due[15:0] = word;
       site_bins_due[sampled + 1] = due;
       site_bins_fold(sampled - 16);
     endfunction
 
-    function void site_bins_clear(int taken);
-      bit [16:0] due;
+    function void site_bins_clear(int taken, bit [3:0] mask);
+      bit [19:0] due;
       due = site_bins_due.exists(taken + 1) ? site_bins_due[taken + 1] : '0;
-      due[16] = 1'b1;
+      due[19:16] = mask;
       site_bins_due[taken + 1] = due;
       site_bins_fold(taken - 16);
     endfunction
 
-    // A new code wins over a clear at the same edge
-    function bit [15:0] site_bins_update(bit [15:0] value, bit [16:0] due);
-      if (due[16]) value = '0;
+    // A new code wins over a clear of its site at the same edge
+    function bit [15:0] site_bins_update(bit [15:0] value, bit [19:0] due);
+      for (int s = 0; s < SITES; s++) if (due[16 + s]) value[4 * s +: 4] = '0;
       for (int s = 0; s < SITES; s++) if (due[4 * s +: 4] != 0) value[4 * s +: 4] = due[4 * s +: 4];
       return value;
     endfunction
@@ -863,7 +864,7 @@ package okanagan_model_pkg;
       offset = int'(address[11:0]);
       if (address[15:12] == 4'd0) begin
         if (offset == 'h002) overflow = overflow & ~data[3:0];
-        if (offset == 'h005) site_bins_clear(taken);
+        if (offset == 'h005) site_bins_clear(taken, data[3:0]);
         if (offset >= 'h010 && offset < 'h010 + 8 * SITES) begin
           parsers[(offset - 'h010) / 8].counter[offset % 8] = 0;
           parsers[(offset - 'h010) / 8].counter_known[offset % 8] = 1'b1;
