--- a/model/okanagan_model_pkg.sv
+++ b/model/okanagan_model_pkg.sv
@@ -32,7 +32,8 @@
   localparam int HISTOGRAM = 'h040;
   localparam int COLUMN_SUM = 'h800;
 
-  localparam bit [31:0] ID_VALUE = 32'h5444_4301;
+  localparam bit [31:0] ID_VALUE = 32'h5444_4302;
+  localparam bit [15:0] SITE_BINS = 16'h0005;
   localparam int COUNT_MAX = 24'hFF_FFFF;
   localparam int COUNTER_MAX = 16'hFFFF;
 
@@ -527,6 +528,9 @@
     bit [3:0] overflow_known;
     bit [16:0] last_command;
     bit [15:0] last_bin;
+    bit [15:0] site_bins;
+    int site_bins_edge;
+    bit [16:0] site_bins_due[int];
     int next_step;
     int group_remaining[int];
     int group_code[int];
@@ -557,6 +561,9 @@
       overflow_known = '1;
       last_command = '0;
       last_bin = '0;
+      site_bins = '0;
+      site_bins_edge = -1;
+      site_bins_due.delete();
       group_remaining.delete();
       group_code.delete();
     endfunction
@@ -760,6 +767,51 @@
       return errors;
     endfunction
 
+    // SITE_BINS takes the codes of a word sampled at edge B at B+1, and a write taken at edge W
+    // clears it at W+1. Each due entry holds a clear flag over the word of that edge.
+    function void site_bins_word(int sampled, bit [15:0] word);
+      bit [16:0] due;
+      due = site_bins_due.exists(sampled + 1) ? site_bins_due[sampled + 1] : '0;
+      due[15:0] = word;
+      site_bins_due[sampled + 1] = due;
+      site_bins_fold(sampled - 16);
+    endfunction
+
+    function void site_bins_clear(int taken);
+      bit [16:0] due;
+      due = site_bins_due.exists(taken + 1) ? site_bins_due[taken + 1] : '0;
+      due[16] = 1'b1;
+      site_bins_due[taken + 1] = due;
+      site_bins_fold(taken - 16);
+    endfunction
+
+    // A new code wins over a clear at the same edge
+    function bit [15:0] site_bins_update(bit [15:0] value, bit [16:0] due);
+      if (due[16]) value = '0;
+      for (int s = 0; s < SITES; s++) if (due[4 * s +: 4] != 0) value[4 * s +: 4] = due[4 * s +: 4];
+      return value;
+    endfunction
+
+    // Fold the entries due up to an edge into the stored fields, well behind any request still open
+    function void site_bins_fold(int last);
+      int due_edges[$];
+      foreach (site_bins_due[e]) if (e <= last) due_edges.push_back(e);
+      foreach (due_edges[i]) begin
+        site_bins = site_bins_update(site_bins, site_bins_due[due_edges[i]]);
+        site_bins_edge = due_edges[i];
+        site_bins_due.delete(due_edges[i]);
+      end
+    endfunction
+
+    // Fields as they stand after an edge
+    function bit [15:0] site_bins_after(int at);
+      bit [15:0] value;
+      if (at < site_bins_edge) $fatal(1, "SITE_BINS asked for edge %0d, folded up to %0d", at, site_bins_edge);
+      value = site_bins;
+      foreach (site_bins_due[e]) if (e <= at) value = site_bins_update(value, site_bins_due[e]);
+      return value;
+    endfunction
+
     function int pending_verdicts();
       int count;
       count = 0;
@@ -775,8 +827,8 @@
       return count;
     endfunction
 
-    // Expected register value and the mask of its predictable bits
-    function bit [31:0] predict(bit [15:0] address, output bit [31:0] value);
+    // Expected register value and the mask of its predictable bits, for a request taken at an edge
+    function bit [31:0] predict(bit [15:0] address, output bit [31:0] value, input int taken = 0);
       int offset;
       value = '0;
       offset = int'(address[11:0]);
@@ -790,6 +842,7 @@
           end
           'h003: value = {15'd0, last_command};
           'h004: value = {16'd0, last_bin};
+          'h005: value = {16'd0, site_bins_after(taken)};
           default: begin
             if (offset >= 'h010 && offset < 'h010 + 8 * SITES) begin
               value = 32'(parsers[(offset - 'h010) / 8].counter[offset % 8]);
@@ -803,12 +856,14 @@
       return '1;
     endfunction
 
-    // Register write, taken when it is acknowledged
-    function void write(bit [15:0] address, bit [31:0] data);
+    // Register write, taken when it is acknowledged. SITE_BINS also needs the edge at which the
+    // request was taken.
+    function void write(bit [15:0] address, bit [31:0] data, input int taken = 0);
       int offset;
       offset = int'(address[11:0]);
       if (address[15:12] == 4'd0) begin
         if (offset == 'h002) overflow = overflow & ~data[3:0];
+        if (offset == 'h005) site_bins_clear(taken);
         if (offset >= 'h010 && offset < 'h010 + 8 * SITES) begin
           parsers[(offset - 'h010) / 8].counter[offset % 8] = 0;
           parsers[(offset - 'h010) / 8].counter_known[offset % 8] = 1'b1;
