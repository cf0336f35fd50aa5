diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index 4131764..859e2a0 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -15,11 +15,15 @@ package bench_pkg;
   localparam int AT_E3 = -2;
   localparam int ANY_EDGE = -1;
 
-  // SITE_BINS requests raced against a bin word: a read and a write taken at the word's edge, and a
-  // write taken at the next edge. Every fourth word gets none.
+  // SITE_BINS requests raced against a bin word: a read and a write taken at the word's edge, a
+  // write taken at the next edge, a write of 0 at either edge, and a read at the word's edge whose
+  // sites a write taken three edges later clears. Every fourth word gets none.
   localparam int RACE_READ = 0;
   localparam int RACE_WRITE = 1;
   localparam int RACE_WRITE_NEXT = 2;
+  localparam int RACE_WRITE_ZERO = 3;
+  localparam int RACE_READ_CLEAR = 4;
+  localparam int RACES = 5;
   localparam int RACE_SKIP = 4;
 
   // One packet as sent on a site's four lanes
@@ -81,9 +85,21 @@ package bench_pkg;
     int race_turn;
     int race_cycle;
     bit race_write;
+    bit [31:0] race_data;
+    bit race_clear_due;
+    bit [31:0] race_clear_data;
     bit hold_races;
     int site_bins_checks;
-    int race_hits[3];
+    int race_hits[RACES];
+    int site_bins_read_edge;
+    bit [15:0] site_bins_read_fields;
+    bit [15:0] cleared_read_fields;
+
+    // A race that a case plans for the next bin word, whatever hold_races says
+    int race_plan;
+    int race_plan_edge;
+    bit [31:0] race_plan_data;
+    int site_bins_cases;
 
     // Receive side state
     int rx_cycle;
@@ -126,10 +142,12 @@ package bench_pkg;
       $finish;
     endfunction
 
-    // Runs whose bin words must meet each SITE_BINS race at least once
-    function bit races_expected();
+    // Runs whose bin words must meet each SITE_BINS race at least once. The workload run's four words
+    // leave room for three races, so it needs the first three kinds alone.
+    function bit races_expected(int kind);
       case (test_name)
-        "workload", "multicast", "link_errors", "skew", "overflow", "sizes", "registers", "steps", "resets": return 1'b1;
+        "multicast", "link_errors", "skew", "overflow", "sizes", "registers", "steps", "resets": return 1'b1;
+        "workload": return kind <= RACE_WRITE_NEXT;
         default: return 1'b0;
       endcase
     endfunction
@@ -145,11 +163,15 @@ package bench_pkg;
       if (waited >= 1000) fail("SITE_BINS reads still due at the end of the run");
       $display("SITE_BINS: %0d bin words, %0d checked reads; at a word's edge %0d reads and %0d writes, at the next edge %0d writes",
                bins_seen, site_bins_checks, race_hits[RACE_READ], race_hits[RACE_WRITE], race_hits[RACE_WRITE_NEXT]);
-      if (races_expected()) begin
-        if (race_hits[RACE_READ] == 0) fail("no read of SITE_BINS taken at the edge of a bin word");
-        if (race_hits[RACE_WRITE] == 0) fail("no write of SITE_BINS taken at the edge of a bin word");
-        if (race_hits[RACE_WRITE_NEXT] == 0) fail("no write of SITE_BINS taken at the edge after a bin word");
-      end
+      $display("SITE_BINS: %0d writes of 0 at a word's edge or the next, %0d clears of a read's sites three edges after it, %0d mask cases",
+               race_hits[RACE_WRITE_ZERO], race_hits[RACE_READ_CLEAR], site_bins_cases);
+      if (races_expected(RACE_READ) && race_hits[RACE_READ] == 0) fail("no read of SITE_BINS taken at the edge of a bin word");
+      if (races_expected(RACE_WRITE) && race_hits[RACE_WRITE] == 0) fail("no write of SITE_BINS taken at the edge of a bin word");
+      if (races_expected(RACE_WRITE_NEXT) && race_hits[RACE_WRITE_NEXT] == 0)
+        fail("no write of SITE_BINS taken at the edge after a bin word");
+      if (races_expected(RACE_WRITE_ZERO) && race_hits[RACE_WRITE_ZERO] == 0) fail("no write of 0 to SITE_BINS at a bin word");
+      if (races_expected(RACE_READ_CLEAR) && race_hits[RACE_READ_CLEAR] == 0)
+        fail("no clear of a read's sites after a read at the edge of a bin word");
       $display("FIGURE cycles %0d", cycle);
       if (errors == 0) $display("BENCH PASS");
       else $display("BENCH FAIL %s: %0d errors", test_name, errors);
@@ -226,7 +248,13 @@ package bench_pkg;
         else
           $display("cycle %0d: %s %04h taken at edge %0d, the first after the reset", cycle, access, vif.reg_addr, start);
       end
-      if (vif.reg_addr == SITE_BINS) count_race(start, vif.reg_write);
+      if (vif.reg_addr == SITE_BINS) count_race(start, vif.reg_write, vif.reg_wdata);
+      if (current_internal && race_clear_due) begin
+        race_clear_due = 1'b0;
+        race_cycle = cycle + 1;
+        race_write = 1'b1;
+        race_data = race_clear_data;
+      end
       if (!current_internal) replies[requests_done + 1] = vif.reg_rdata;
       if (vif.reg_write) begin
         model.write(vif.reg_addr, vif.reg_wdata, start);
@@ -243,54 +271,129 @@ package bench_pkg;
       if (!current_internal) requests_done++;
     endfunction
 
+    // Sites with a code other than 0 in a word or fields
+    function bit [3:0] site_mask(bit [15:0] fields);
+      bit [3:0] sites;
+      for (int s = 0; s < SITES; s++) sites[s] = fields[4 * s +: 4] != 0;
+      return sites;
+    endfunction
+
+    function bit [3:0] lowest_site(bit [3:0] sites);
+      return sites & -sites;
+    endfunction
+
     // Count a SITE_BINS request that meets a bin word where the outcome tells the cases apart: a
-    // read at the word's edge before a word that changes the fields, a write at that edge with a
-    // field to clear beside the word's codes, and a write at the next edge
-    function void count_race(int taken, bit write);
+    // read at the word's edge before a word that changes the fields; a write at that edge whose mask
+    // takes in a site of the word and a field to clear beside it; a write at the next edge whose mask
+    // takes in a site of the word; a write of 0 at either edge with a field or code to keep; and a
+    // write three edges after a read at a word's edge, whose mask takes in a site that the read
+    // returned and leaves out a site of the word
+    function void count_race(int taken, bit write, bit [31:0] data);
       bit [15:0] fields;
       bit [15:0] word;
-      bit other;
+      bit [3:0] coded;
+      bit [3:0] filled;
+      bit [3:0] mask;
+      mask = data[3:0];
+      fields = model.site_bins_after(taken);
       if (word_at.exists(taken)) begin
         word = word_at[taken];
-        fields = model.site_bins_after(taken);
-        other = 1'b0;
-        for (int s = 0; s < SITES; s++) if (word[4 * s +: 4] == 0 && fields[4 * s +: 4] != 0) other = 1'b1;
-        if (!write && model.site_bins_update(fields, {1'b0, word}) != fields) begin
+        coded = site_mask(word);
+        filled = site_mask(fields);
+        if (!write && model.site_bins_update(fields, {4'b0, word}) != fields) begin
           race_hits[RACE_READ]++;
           $display("cycle %0d: SITE_BINS read at the edge of bin word %04h, fields %04h", cycle, word, fields);
         end
-        if (write && word != 0 && other) begin
+        if (write && (mask & coded) != 0 && (mask & filled & ~coded) != 0) begin
           race_hits[RACE_WRITE]++;
-          $display("cycle %0d: SITE_BINS write at the edge of bin word %04h, fields %04h", cycle, word, fields);
+          $display("cycle %0d: SITE_BINS write %08h at the edge of bin word %04h, fields %04h", cycle, data, word, fields);
+        end
+        if (write && mask == 0 && (fields | word) != 0) begin
+          race_hits[RACE_WRITE_ZERO]++;
+          $display("cycle %0d: SITE_BINS write %08h at the edge of bin word %04h, fields %04h", cycle, data, word, fields);
+        end
+      end
+      if (write && word_at.exists(taken - 1)) begin
+        word = word_at[taken - 1];
+        if ((mask & site_mask(word)) != 0) begin
+          race_hits[RACE_WRITE_NEXT]++;
+          $display("cycle %0d: SITE_BINS write %08h at the edge after bin word %04h", cycle, data, word);
+        end
+        if (mask == 0) begin
+          race_hits[RACE_WRITE_ZERO]++;
+          $display("cycle %0d: SITE_BINS write %08h at the edge after bin word %04h", cycle, data, word);
+        end
+      end
+      if (write && site_bins_read_edge == taken - 3 && word_at.exists(taken - 3)) begin
+        word = word_at[taken - 3];
+        if ((mask & site_mask(site_bins_read_fields)) != 0 && (site_mask(word) & ~mask) != 0) begin
+          race_hits[RACE_READ_CLEAR]++;
+          cleared_read_fields = site_bins_read_fields;
+          $display("cycle %0d: SITE_BINS write %08h three edges after a read of %04h at the edge of bin word %04h", cycle,
+                   data, site_bins_read_fields, word);
         end
       end
-      if (write && word_at.exists(taken - 1) && word_at[taken - 1] != 0) begin
-        race_hits[RACE_WRITE_NEXT]++;
-        $display("cycle %0d: SITE_BINS write at the edge after bin word %04h", cycle, word_at[taken - 1]);
+      if (!write) begin
+        site_bins_read_edge = taken;
+        site_bins_read_fields = fields;
       end
     endfunction
 
     // Race a SITE_BINS request against a bin word seen in this cycle, when the port is free and
     // nothing waits for it. Of the races whose outcome this word can tell apart, the one met least
-    // often is taken.
+    // often is taken, unless a case has planned one. Masks and bits 31:4 vary with the cycle.
     function void start_race();
       bit [15:0] fields;
       bit [15:0] word;
-      bit useful[3];
+      bit [3:0] coded;
+      bit [3:0] filled;
+      bit [3:0] spare;
+      bit [27:0] high;
+      bit useful[RACES];
       int kind;
-      if (hold_races || reg_state == REG_WAIT || race_cycle >= 0 || request_address.size() > 0) return;
-      race_turn++;
-      if (race_turn % RACE_SKIP == 0) return;
+      int edge_offset;
+      if (reg_state == REG_WAIT || race_cycle >= 0 || request_address.size() > 0) return;
       word = vif.seq_bin;
       fields = model.site_bins_after(cycle);
-      useful[RACE_READ] = model.site_bins_update(fields, {1'b0, word}) != fields;
-      useful[RACE_WRITE] = 1'b0;
-      for (int s = 0; s < SITES; s++) if (word[4 * s +: 4] == 0 && fields[4 * s +: 4] != 0) useful[RACE_WRITE] = 1'b1;
-      useful[RACE_WRITE_NEXT] = 1'b1;
-      kind = RACE_WRITE_NEXT;
-      for (int k = 0; k < 3; k++) if (useful[k] && race_hits[k] < race_hits[kind]) kind = k;
-      race_cycle = (kind == RACE_WRITE_NEXT) ? cycle + 1 : cycle;
-      race_write = kind != RACE_READ;
+      coded = site_mask(word);
+      filled = site_mask(fields);
+      spare = 4'(cycle >> 3);
+      high = {16'(cycle), 12'(~cycle)};
+      if (race_plan >= 0) begin
+        kind = race_plan;
+        edge_offset = race_plan_edge;
+        race_data = race_plan_data;
+        race_plan = -1;
+      end else begin
+        if (hold_races) return;
+        race_turn++;
+        if (race_turn % RACE_SKIP == 0) return;
+        useful[RACE_READ] = model.site_bins_update(fields, {4'b0, word}) != fields;
+        useful[RACE_WRITE] = (filled & ~coded) != 0;
+        useful[RACE_WRITE_NEXT] = 1'b1;
+        useful[RACE_WRITE_ZERO] = 1'b1;
+        useful[RACE_READ_CLEAR] = filled != 0 && (coded & ~filled) != 0;
+        kind = RACE_WRITE_NEXT;
+        for (int k = 0; k < RACES; k++) if (useful[k] && race_hits[k] < race_hits[kind]) kind = k;
+        edge_offset = 0;
+        case (kind)
+          RACE_WRITE: race_data = {high, coded | (filled & spare) | lowest_site(filled & ~coded)};
+          RACE_WRITE_NEXT: begin
+            race_data = {high, lowest_site(coded) | spare};
+            edge_offset = 1;
+          end
+          RACE_WRITE_ZERO: begin
+            race_data = {high, 4'b0};
+            edge_offset = race_hits[RACE_WRITE_ZERO] % 2;
+          end
+          RACE_READ_CLEAR: race_data = {high, filled};
+          default: race_data = '0;
+        endcase
+      end
+      race_cycle = cycle + edge_offset;
+      race_write = kind != RACE_READ && kind != RACE_READ_CLEAR;
+      race_clear_due = kind == RACE_READ_CLEAR;
+      race_clear_data = race_data;
     endfunction
 
     function void drive_register_port();
@@ -310,7 +413,7 @@ package bench_pkg;
         fail("reg_ack without a request");
       end
       if (race_cycle == cycle) begin
-        drive_internal(race_write, race_write ? {16'(cycle), 16'(~cycle)} : 32'd0);
+        drive_internal(race_write, race_write ? race_data : 32'd0);
         race_cycle = -1;
         current_monitor = 1'b0;
       end else if (request_address.size() > 0) begin
@@ -324,7 +427,7 @@ package bench_pkg;
         reg_start = cycle;
         reg_state = REG_WAIT;
       end else if (site_bins_reads_due > 0 && cycle >= site_bins_ready_cycle && cycle >= core_accept_cycle
-                   && vif.core_rst_n === 1'b1) begin
+                   && vif.core_rst_n === 1'b1 && race_cycle < 0) begin
         drive_internal(1'b0, 32'd0);
         site_bins_reads_due--;
         current_monitor = 1'b1;
@@ -686,7 +789,7 @@ package bench_pkg;
       case (kind)
         ACCESS_ID: register_access(1'b0, 16'h0000, '0, 1'b1, ignored, taken_at);
         ACCESS_READ: register_access(1'b0, SITE_BINS, '0, 1'b1, ignored, taken_at);
-        default: register_access(1'b1, SITE_BINS, {16'(cycle), 16'(~cycle)}, 1'b0, ignored, taken_at);
+        default: register_access(1'b1, SITE_BINS, {16'(cycle), 12'(~cycle), 4'hF}, 1'b0, ignored, taken_at);
       endcase
     endtask
 
@@ -815,6 +918,7 @@ package bench_pkg;
         if (current_monitor) site_bins_reads_due++;
       end
       race_cycle = -1;
+      race_clear_due = 1'b0;
       $display("cycle %0d: core reset, SITE_BINS %04h", cycle, model.site_bins_after(cycle));
       model.core_reset();
       delivery.delete();
@@ -1774,6 +1878,7 @@ package bench_pkg;
       check_everything();
 
       site_bins_step();
+      site_bins_masks();
     endtask
 
     // Every lane on its own site with its own verdict code: pass, dead, hot and column low. Frames
@@ -1815,6 +1920,107 @@ package bench_pkg;
       check_top();
     endtask
 
+    // Wait until SITE_BINS has no read or race due
+    task site_bins_quiet();
+      wait_requests();
+      while (site_bins_reads_due > 0 || reg_state == REG_WAIT || race_cycle >= 0) @(negedge vif.core_clk);
+    endtask
+
+    // Step every lane on its own site, which sets each SITE_BINS field to its lane's code (4321)
+    task site_bins_fill();
+      command(make_command(4'hF, 0, 1, 2, 3, 1));
+      for (int s = 0; s < SITES; s++) send_frame(s, 16, 2);
+      wait_verdicts();
+      site_bins_quiet();
+    endtask
+
+    // Check SITE_BINS against the model, and the model against the value that the case must leave
+    task site_bins_expect(bit [15:0] expected, string what);
+      bit [15:0] modelled;
+      check_register(SITE_BINS);
+      modelled = model.site_bins_after(cycle);
+      site_bins_cases++;
+      if (modelled != expected) fail($sformatf("SITE_BINS %04h in the model after %s, expected %04h", modelled, what, expected));
+      else $display("cycle %0d: SITE_BINS %04h after %s", cycle, modelled, what);
+    endtask
+
+    // One planned race: a lane alone on a site sends the word that the request meets
+    task site_bins_race(int kind, int edge_offset, bit [31:0] data, int lane, int site, bit [15:0] expected,
+                                  string what);
+      int hits;
+      int sites[LANES];
+      $display("case: %s", what);
+      site_bins_quiet();
+      for (int n = 0; n < LANES; n++) sites[n] = n;
+      sites[lane] = site;
+      hits = race_hits[kind];
+      race_plan = kind;
+      race_plan_edge = edge_offset;
+      race_plan_data = data;
+      command(make_command(4'(1 << lane), sites[0], sites[1], sites[2], sites[3], 1));
+      send_frame(site, 16, 2);
+      wait_verdicts();
+      site_bins_quiet();
+      if (race_plan >= 0) fail($sformatf("no bin word met the planned race: %s", what));
+      race_plan = -1;
+      if (race_hits[kind] != hits + 1) fail($sformatf("the planned race did not meet its word: %s", what));
+      site_bins_expect(expected, what);
+    endtask
+
+    // The clear mask of SITE_BINS: each bit alone, all four, none, bits 31:4, and each race of a
+    // bin word with a masked write. Every lane gives one code for certain: 1 pass, 2 dead (every
+    // pixel), 3 hot (every pixel) and 4 column low.
+    task site_bins_masks();
+      bit [31:0] data[$];
+      bit [15:0] left[$];
+      bit [31:0] value;
+      $display("case: SITE_BINS clear mask");
+      hold_races = 1'b1;
+      default_limits(0);
+      set_limits(1, 'h3FF, 'h3FF, 'hFFFFFF, 0, 0, 'hFFFFFF);
+      set_limits(2, 0, 0, 0, 'hFFFFFF, 0, 'hFFFFFF);
+      set_limits(3, 'h3FF, 0, 'hFFFFFF, 'hFFFFFF, 'hFFFFFF, 'hFFFFFF);
+      data = '{32'h0000_0000, 32'hFFFF_FFF0, 32'h0000_0001, 32'h0000_0002, 32'h0000_0004, 32'h0000_0008,
+               32'h0000_000F, 32'h1234_56A6};
+      left = '{16'h4321, 16'h4321, 16'h4320, 16'h4301, 16'h4021, 16'h0321, 16'h0000, 16'h4001};
+      foreach (data[i]) begin
+        if (model.site_bins_after(cycle) != 16'h4321) site_bins_fill();
+        site_bins_expect(16'h4321, "a step on every lane");
+        write_register(SITE_BINS, data[i]);
+        site_bins_expect(left[i], $sformatf("a write of %08h", data[i]));
+      end
+
+      // requests that meet a bin word
+      site_bins_fill();
+      site_bins_race(RACE_WRITE, 0, 32'hC0DE_0003, 3, 1, 16'h4340,
+                     "write of 3 at the edge of a word from lane 3 on site 1");
+      site_bins_fill();
+      site_bins_race(RACE_WRITE_NEXT, 1, 32'h0000_0009, 0, 3, 16'h0320,
+                     "write of 9 at the edge after a word from lane 0 on site 3");
+      site_bins_fill();
+      site_bins_race(RACE_WRITE_ZERO, 0, 32'hFFFF_FFF0, 1, 0, 16'h4322,
+                     "write of FFFFFFF0 at the edge of a word from lane 1 on site 0");
+      site_bins_race(RACE_WRITE_ZERO, 1, 32'h0000_0000, 2, 3, 16'h3322,
+                     "write of 0 at the edge after a word from lane 2 on site 3");
+
+      // a read at B returns site 0's verdict, site 2's word reaches the register at B+1, and the
+      // write at B+3 that clears site 0 must keep site 2's code
+      write_register(SITE_BINS, 32'h0000_000F);
+      site_bins_race(RACE_READ, 0, 32'h0, 0, 0, 16'h0001, "read at the edge of a word from lane 0 on site 0");
+      site_bins_race(RACE_READ_CLEAR, 0, 32'h0000_0001, 2, 2, 16'h0300,
+                     "read at the edge of a word from lane 2 on site 2, and a write of 1 three edges later");
+      if (cleared_read_fields != 16'h0001) fail($sformatf("the raced read returned %04h, expected 0001", cleared_read_fields));
+      hold_races = 1'b0;
+
+      // new identifier
+      read_register(16'h0000, value);
+      if (value != 32'h5444_4303) fail($sformatf("ID %08h, expected 54444303", value));
+      else $display("cycle %0d: ID %08h", cycle, value);
+      for (int n = 0; n < LANES; n++) default_limits(n);
+      settle(200);
+      check_top();
+    endtask
+
     // Stream frames on a site while a flag stays set
     task stream(int site);
       while (streaming) begin
@@ -2293,6 +2499,8 @@ package bench_pkg;
       model = new();
       rng = new(32'h0C0F_FEE5);
       race_cycle = -1;
+      race_plan = -1;
+      site_bins_read_edge = -100;
       current_edge = ANY_EDGE;
     endfunction
 
