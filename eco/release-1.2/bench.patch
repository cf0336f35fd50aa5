--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -8,6 +8,20 @@
   localparam int DELIVERY_DELAY = 8;
   localparam int MAX_ERRORS = 20;
 
+  // Accesses in the first cycle after a reset
+  localparam int ACCESS_ID = 0;
+  localparam int ACCESS_READ = 1;
+  localparam int ACCESS_WRITE = 2;
+  localparam int AT_E3 = -2;
+  localparam int ANY_EDGE = -1;
+
+  // SITE_BINS requests raced against a bin word: a read and a write taken at the word's edge, and a
+  // write taken at the next edge. Every fourth word gets none.
+  localparam int RACE_READ = 0;
+  localparam int RACE_WRITE = 1;
+  localparam int RACE_WRITE_NEXT = 2;
+  localparam int RACE_SKIP = 4;
+
   // One packet as sent on a site's four lanes
   class Burst;
     int id;
@@ -54,6 +68,22 @@
     int requests_done;
     bit [31:0] replies[int];
     bit current_check;
+    int request_edge[$];
+    int current_edge;
+
+    // SITE_BINS checks: one read after each bin word, taken when the port has nothing else to do,
+    // and requests raced against the words
+    bit [15:0] word_at[int];
+    int site_bins_reads_due;
+    int site_bins_ready_cycle;
+    bit current_internal;
+    bit current_monitor;
+    int race_turn;
+    int race_cycle;
+    bit race_write;
+    bit hold_races;
+    int site_bins_checks;
+    int race_hits[3];
 
     // Receive side state
     int rx_cycle;
@@ -96,8 +126,30 @@
       $finish;
     endfunction
 
+    // Runs whose bin words must meet each SITE_BINS race at least once
+    function bit races_expected();
+      case (test_name)
+        "workload", "multicast", "link_errors", "skew", "overflow", "sizes", "registers", "steps", "resets": return 1'b1;
+        default: return 1'b0;
+      endcase
+    endfunction
+
     task finish_run();
+      int waited;
       if (model.expected_verdicts() != 0) fail($sformatf("%0d verdicts never arrived", model.expected_verdicts()));
+      waited = 0;
+      while ((site_bins_reads_due > 0 || reg_state == REG_WAIT || race_cycle >= 0) && waited < 1000) begin
+        @(negedge vif.core_clk);
+        waited++;
+      end
+      if (waited >= 1000) fail("SITE_BINS reads still due at the end of the run");
+      $display("SITE_BINS: %0d bin words, %0d checked reads; at a word's edge %0d reads and %0d writes, at the next edge %0d writes",
+               bins_seen, site_bins_checks, race_hits[RACE_READ], race_hits[RACE_WRITE], race_hits[RACE_WRITE_NEXT]);
+      if (races_expected()) begin
+        if (race_hits[RACE_READ] == 0) fail("no read of SITE_BINS taken at the edge of a bin word");
+        if (race_hits[RACE_WRITE] == 0) fail("no write of SITE_BINS taken at the edge of a bin word");
+        if (race_hits[RACE_WRITE_NEXT] == 0) fail("no write of SITE_BINS taken at the edge after a bin word");
+      end
       $display("FIGURE cycles %0d", cycle);
       if (errors == 0) $display("BENCH PASS");
       else $display("BENCH FAIL %s: %0d errors", test_name, errors);
@@ -117,6 +169,7 @@
 
     function void watch_outputs();
       string message;
+      int oldest;
       if (vif.core_rst_n !== 1'b1 || cycle < core_accept_cycle) begin
         if (vif.seq_bin_valid === 1'b1) fail("seq_bin_valid during reset");
         return;
@@ -126,6 +179,12 @@
       if (vif.seq_bin_valid === 1'b0 && vif.seq_bin !== 16'd0) fail($sformatf("seq_bin %04h without seq_bin_valid", vif.seq_bin));
       if (vif.seq_bin_valid === 1'b1) begin
         bins_seen++;
+        word_at[cycle] = vif.seq_bin;
+        while (word_at.first(oldest) && oldest < cycle - 16) word_at.delete(oldest);
+        model.site_bins_word(cycle, vif.seq_bin);
+        site_bins_reads_due++;
+        site_bins_ready_cycle = cycle + 1;
+        start_race();
         for (int s = 0; s < SITES; s++) if (vif.seq_bin[4 * s +: 4] != 0) verdict_cycle[s] = cycle;
         if (model.bin_word(vif.seq_bin, message) != 0) fail($sformatf("bin word %04h:%s", vif.seq_bin, message));
         else $display("cycle %0d: bin word %04h", cycle, vif.seq_bin);
@@ -142,6 +201,7 @@
       bit [31:0] expected;
       bit [31:0] mask;
       bit undefined_sum;
+      string access;
       int latency;
       int start;
       start = (reg_start > core_accept_cycle) ? reg_start : core_accept_cycle;
@@ -156,19 +216,81 @@
         else
           fail($sformatf("reg_ack for %04h %0d cycles after the request, expected 2", vif.reg_addr, latency));
       end
-      replies[requests_done + 1] = vif.reg_rdata;
+      if (current_edge != ANY_EDGE) begin
+        access = vif.reg_write ? "write" : "read";
+        if (current_edge == AT_E3 && (reg_start > core_accept_cycle || start != core_accept_cycle))
+          fail($sformatf("%s %04h taken at edge %0d, expected E3 at %0d", access, vif.reg_addr, start, core_accept_cycle));
+        else if (current_edge >= 0 && start != current_edge)
+          fail($sformatf("%s %04h taken at edge %0d, expected the first edge after the reset at %0d", access,
+                         vif.reg_addr, start, current_edge));
+        else
+          $display("cycle %0d: %s %04h taken at edge %0d, the first after the reset", cycle, access, vif.reg_addr, start);
+      end
+      if (vif.reg_addr == SITE_BINS) count_race(start, vif.reg_write);
+      if (!current_internal) replies[requests_done + 1] = vif.reg_rdata;
       if (vif.reg_write) begin
-        model.write(vif.reg_addr, vif.reg_wdata);
+        model.write(vif.reg_addr, vif.reg_wdata, start);
         if (vif.reg_rdata !== 32'd0) fail($sformatf("write to %04h acknowledged with data %08h", vif.reg_addr, vif.reg_rdata));
       end else if (current_check) begin
-        mask = model.predict(vif.reg_addr, expected);
+        if (vif.reg_addr == SITE_BINS) site_bins_checks++;
+        mask = model.predict(vif.reg_addr, expected, start);
         mask = mask & stable_mask(vif.reg_addr);
         // a column sum that no frame has written is undefined and may read as unknown
         undefined_sum = vif.reg_addr[15:12] != 0 && vif.reg_addr[15:12] <= 4'(LANES) && vif.reg_addr[11] && mask == 0;
         if (((vif.reg_rdata ^ expected) & mask) != 0 || ($isunknown(vif.reg_rdata) && !undefined_sum))
           fail($sformatf("read %04h: %08h, expected %08h (mask %08h)", vif.reg_addr, vif.reg_rdata, expected, mask));
       end
-      requests_done++;
+      if (!current_internal) requests_done++;
+    endfunction
+
+    // Count a SITE_BINS request that meets a bin word where the outcome tells the cases apart: a
+    // read at the word's edge before a word that changes the fields, a write at that edge with a
+    // field to clear beside the word's codes, and a write at the next edge
+    function void count_race(int taken, bit write);
+      bit [15:0] fields;
+      bit [15:0] word;
+      bit other;
+      if (word_at.exists(taken)) begin
+        word = word_at[taken];
+        fields = model.site_bins_after(taken);
+        other = 1'b0;
+        for (int s = 0; s < SITES; s++) if (word[4 * s +: 4] == 0 && fields[4 * s +: 4] != 0) other = 1'b1;
+        if (!write && model.site_bins_update(fields, {1'b0, word}) != fields) begin
+          race_hits[RACE_READ]++;
+          $display("cycle %0d: SITE_BINS read at the edge of bin word %04h, fields %04h", cycle, word, fields);
+        end
+        if (write && word != 0 && other) begin
+          race_hits[RACE_WRITE]++;
+          $display("cycle %0d: SITE_BINS write at the edge of bin word %04h, fields %04h", cycle, word, fields);
+        end
+      end
+      if (write && word_at.exists(taken - 1) && word_at[taken - 1] != 0) begin
+        race_hits[RACE_WRITE_NEXT]++;
+        $display("cycle %0d: SITE_BINS write at the edge after bin word %04h", cycle, word_at[taken - 1]);
+      end
+    endfunction
+
+    // Race a SITE_BINS request against a bin word seen in this cycle, when the port is free and
+    // nothing waits for it. Of the races whose outcome this word can tell apart, the one met least
+    // often is taken.
+    function void start_race();
+      bit [15:0] fields;
+      bit [15:0] word;
+      bit useful[3];
+      int kind;
+      if (hold_races || reg_state == REG_WAIT || race_cycle >= 0 || request_address.size() > 0) return;
+      race_turn++;
+      if (race_turn % RACE_SKIP == 0) return;
+      word = vif.seq_bin;
+      fields = model.site_bins_after(cycle);
+      useful[RACE_READ] = model.site_bins_update(fields, {1'b0, word}) != fields;
+      useful[RACE_WRITE] = 1'b0;
+      for (int s = 0; s < SITES; s++) if (word[4 * s +: 4] == 0 && fields[4 * s +: 4] != 0) useful[RACE_WRITE] = 1'b1;
+      useful[RACE_WRITE_NEXT] = 1'b1;
+      kind = RACE_WRITE_NEXT;
+      for (int k = 0; k < 3; k++) if (useful[k] && race_hits[k] < race_hits[kind]) kind = k;
+      race_cycle = (kind == RACE_WRITE_NEXT) ? cycle + 1 : cycle;
+      race_write = kind != RACE_READ;
     endfunction
 
     function void drive_register_port();
@@ -187,14 +309,25 @@
       end else if (vif.reg_ack === 1'b1 && vif.core_rst_n === 1'b1) begin
         fail("reg_ack without a request");
       end
-      if (request_address.size() > 0) begin
+      if (race_cycle == cycle) begin
+        drive_internal(race_write, race_write ? {16'(cycle), 16'(~cycle)} : 32'd0);
+        race_cycle = -1;
+        current_monitor = 1'b0;
+      end else if (request_address.size() > 0) begin
         vif.reg_req = 1'b1;
         vif.reg_write = request_write.pop_front();
         vif.reg_addr = request_address.pop_front();
         vif.reg_wdata = request_data.pop_front();
         current_check = request_check.pop_front();
+        current_edge = request_edge.pop_front();
+        current_internal = 1'b0;
         reg_start = cycle;
         reg_state = REG_WAIT;
+      end else if (site_bins_reads_due > 0 && cycle >= site_bins_ready_cycle && cycle >= core_accept_cycle
+                   && vif.core_rst_n === 1'b1) begin
+        drive_internal(1'b0, 32'd0);
+        site_bins_reads_due--;
+        current_monitor = 1'b1;
       end else begin
         vif.reg_req = 1'b0;
         vif.reg_addr = 16'(rng.next());
@@ -203,6 +336,19 @@
       end
     endfunction
 
+    // A SITE_BINS request of the bench's own, which no task waits for
+    function void drive_internal(bit write, bit [31:0] data);
+      vif.reg_req = 1'b1;
+      vif.reg_write = write;
+      vif.reg_addr = SITE_BINS;
+      vif.reg_wdata = data;
+      current_check = !write;
+      current_edge = ANY_EDGE;
+      current_internal = 1'b1;
+      reg_start = cycle;
+      reg_state = REG_WAIT;
+    endfunction
+
     function void drive_command_port();
       vif.seq_cmd_valid = 1'b0;
       vif.seq_cmd = 16'(rng.next());
@@ -489,7 +635,8 @@
     endtask
 
     // Register accesses
-    task register_access(bit write, bit [15:0] address, bit [31:0] data, bit check, output bit [31:0] result);
+    task register_access(bit write, bit [15:0] address, bit [31:0] data, bit check, output bit [31:0] result,
+                         input int taken_at = ANY_EDGE);
       int target;
       if (write && address[15:12] != 0 && address[15:12] <= 4'(LANES) && address[11:0] <= COLUMN_MAX)
         while (cycle - last_command_cycle < 24) @(negedge vif.core_clk);
@@ -499,6 +646,7 @@
       request_address.push_back(address);
       request_data.push_back(data);
       request_check.push_back(check);
+      request_edge.push_back(taken_at);
       while (requests_done < target) @(negedge vif.core_clk);
       result = replies[target];
       replies.delete(target);
@@ -511,6 +659,7 @@
       request_address.push_back(address);
       request_data.push_back(data);
       request_check.push_back(check);
+      request_edge.push_back(ANY_EDGE);
     endfunction
 
     task wait_requests();
@@ -531,6 +680,16 @@
       register_access(1'b0, address, '0, 1'b0, data);
     endtask
 
+    // A checked access that must be taken at an edge, AT_E3 for the first after a core reset
+    task first_access(int kind, int taken_at);
+      bit [31:0] ignored;
+      case (kind)
+        ACCESS_ID: register_access(1'b0, 16'h0000, '0, 1'b1, ignored, taken_at);
+        ACCESS_READ: register_access(1'b0, SITE_BINS, '0, 1'b1, ignored, taken_at);
+        default: register_access(1'b1, SITE_BINS, {16'(cycle), 16'(~cycle)}, 1'b0, ignored, taken_at);
+      endcase
+    endtask
+
     function bit [15:0] lane_address(int lane, int offset);
       return {4'(lane + 1), 12'(offset)};
     endfunction
@@ -608,7 +767,7 @@
 
     task check_top();
       $display("cycle %0d: checking top registers", cycle);
-      for (int k = 0; k <= 4; k++) check_register(16'(k));
+      for (int k = 0; k <= 5; k++) check_register(16'(k));
       for (int k = 'h010; k < 'h010 + 8 * SITES; k++) check_register(16'(k));
     endtask
 
@@ -620,7 +779,7 @@
       write_register(16'h0002, 32'd0);
       write_register(16'h0000, rng.next());
       write_register(16'h0003, rng.next());
-      write_register(16'(5 + rng.range(0, 10)), rng.next());
+      write_register(16'(6 + rng.range(0, 9)), rng.next());
       write_register(16'(16'h0030 + rng.range(0, 15)), rng.next());
       check_top();
     endtask
@@ -647,6 +806,16 @@
     task assert_core_reset();
       vif.core_rst_n = 1'b0;
       core_accept_cycle = 32'h7FFF_FFFF;
+
+      // Withdraw a request of the bench's own, so that the test's request is the first after the
+      // release. A withdrawn read is made again after the release.
+      if (reg_state == REG_WAIT && current_internal) begin
+        vif.reg_req = 1'b0;
+        reg_state = REG_IDLE;
+        if (current_monitor) site_bins_reads_due++;
+      end
+      race_cycle = -1;
+      $display("cycle %0d: core reset, SITE_BINS %04h", cycle, model.site_bins_after(cycle));
       model.core_reset();
       delivery.delete();
       delivery_due.delete();
@@ -696,15 +865,20 @@
     endtask
 
     // Receive reset: the de-skew logic must discard the burst that starts at R9 and take the one that
-    // starts at R10
-    task release_rx_reset_probed(int early_site, int site, output int early_count, output int count);
+    // starts at R10. An access of the given kind is presented in the first core cycle after the release.
+    task release_rx_reset_probed(int early_site, int site, output int early_count, output int count, input int access);
       bit [31:0] value;
+      int first_edge;
       read_register(16'('h010 + 8 * early_site + SITE_CORRECTED), value);
       early_count = int'(value);
       read_register(16'('h010 + 8 * site + SITE_CORRECTED), value);
       count = int'(value);
       wait_probe_sites(early_site, site);
       release_rx_reset();
+      first_edge = cycle + 1;
+      fork
+        first_access(access, first_edge);
+      join_none
       while (rx_cycle < rx_zero + 8) @(posedge vif.rx_clk);
       send_probe(early_site);
       @(posedge vif.rx_clk);
@@ -797,6 +971,7 @@
     task test_idle();
       check_register(16'h0000);
       check_register(16'h0001);
+      check_register(SITE_BINS);
       for (int n = 0; n < LANES; n++) check_register(lane_address(n, STATUS));
       wait_cycles(20000);
       if (bins_seen != 0) fail("bin word while idle");
@@ -1319,7 +1494,7 @@
         $display("case: overflow marker moved by %0d words", round);
         assert_rx_reset();
         wait_cycles(20);
-        release_rx_reset_probed(0, 1, early_count, count);
+        release_rx_reset_probed(0, 1, early_count, count, round % 3);
         wait_cycles(40);
         check_probe(0, early_count, 1'b0, "R9 of the receive reset");
         check_probe(1, count, 1'b1, "R10 of the receive reset");
@@ -1493,7 +1668,7 @@
 
       // unused addresses read 0 and ignore writes, and the limits keep their values
       for (int n = 0; n < LANES; n++) random_full_limits(n);
-      unused = '{16'h0005, 16'h000F, 16'h0030, 16'h0FFF, 16'h5000, 16'h8123, 16'hF000};
+      unused = '{16'h0006, 16'h000F, 16'h0030, 16'h0FFF, 16'h5000, 16'h8123, 16'hF000};
       for (int n = 0; n < LANES; n++) begin
         unused.push_back(lane_address(n, 'h006));
         unused.push_back(lane_address(n, 'h007));
@@ -1597,6 +1772,47 @@
       for (int n = 0; n < LANES; n++) write_register(lane_address(n, DRAINED_FRAMES), 32'd0);
       write_register(16'h0002, 32'hF);
       check_everything();
+
+      site_bins_step();
+    endtask
+
+    // Every lane on its own site with its own verdict code: pass, dead, hot and column low. Frames
+    // of different heights give a bin word for each site, which the races meet. A second step with
+    // the races held leaves every SITE_BINS field set, and writes to each address one bit away from
+    // SITE_BINS must leave it alone. Lane limits are written back as they stand.
+    task site_bins_step();
+      bit [15:0] address;
+      int lane;
+      $display("case: SITE_BINS against a bin word for each site");
+      default_limits(0);
+      set_limits(1, 'h3FF, 100, 'hFFFFFF, 0, 0, 'hFFFFFF);
+      set_limits(2, 900, 0, 0, 'hFFFFFF, 0, 'hFFFFFF);
+      set_limits(3, 'h3FF, 0, 'hFFFFFF, 'hFFFFFF, 'hFFFFFF, 'hFFFFFF);
+      command(make_command(4'hF, 0, 1, 2, 3, 1));
+      for (int s = 0; s < SITES; s++) send_frame(s, 64, 2 + 2 * s);
+      wait_verdicts();
+      wait_requests();
+
+      $display("case: writes one address bit away from SITE_BINS");
+      hold_races = 1'b1;
+      command(make_command(4'hF, 0, 1, 2, 3, 1));
+      for (int s = 0; s < SITES; s++) send_frame(s, 16, 2);
+      wait_verdicts();
+      wait_requests();
+      check_register(SITE_BINS);
+      if (model.site_bins_after(cycle) != 16'h4321)
+        fail($sformatf("SITE_BINS %04h in the model before the writes, expected 4321", model.site_bins_after(cycle)));
+      for (int b = 0; b < 16; b++) begin
+        address = SITE_BINS ^ 16'(1 << b);
+        lane = int'(address[15:12]) - 1;
+        if (lane >= 0 && lane < LANES) write_register(address, 32'(model.lanes[lane].shadow[address[11:0]]));
+        else write_register(address, 32'hFFFF_FFFF);
+        check_register(address);
+        check_register(SITE_BINS);
+      end
+      hold_races = 1'b0;
+      settle(200);
+      check_top();
     endtask
 
     // Stream frames on a site while a flag stays set
@@ -1725,7 +1941,7 @@
       command_queue.push_back(make_command(4'b0001, 3, 3, 3, 3, 2));
       wait_cycles(2);
       if (request_during_reset) fork
-        read_register(16'h0000, value);
+        first_access(ACCESS_ID, AT_E3);
       join_none
       wait_cycles(20);
       command_queue.push_back(make_command(4'b0010, 2, 2, 2, 2, 2));
@@ -1738,7 +1954,7 @@
       command_queue.push_back(first);
       command_queue.push_back(taken);
       if (!request_during_reset) fork
-        read_register(16'h0000, value);
+        first_access(ACCESS_READ, AT_E3);
       join_none
       wait_cycles(10);
       if (requests_done != requests_posted) fail("register request lost over the reset");
@@ -1772,7 +1988,7 @@
       command_queue.push_back(make_command(4'b1001, 2, 2, 2, 2, 1));
       command_queue.push_back(taken);
       fork
-        read_register(16'h0001, value);
+        register_access(1'b0, 16'h0001, '0, 1'b1, value, AT_E3);
       join_none
       wait_cycles(10);
       check_first_command(taken);
@@ -1833,7 +2049,7 @@
         if (dark_site[s] && !bursts.exists(line_id[s]))
           fail($sformatf("site %0d line ended before the reset was released", s));
       if (receive) begin
-        release_rx_reset_probed(probe_site, probe_site + 2, early_count, count);
+        release_rx_reset_probed(probe_site, probe_site + 2, early_count, count, ACCESS_WRITE);
         command_queue.push_back(make_command(4'hF, 0, 1, 2, 3, 1));
       end else begin
         release_core_reset_probed(probe_site, probe_site + 2);
@@ -1841,13 +2057,14 @@
         command_queue.push_back(make_command(4'b0101, 1, 1, 1, 1, 4));
         command_queue.push_back(make_command(4'hF, 0, 1, 2, 3, 1));
         fork
-          read_register(16'h0000, value);
+          first_access(ACCESS_WRITE, AT_E3);
         join_none
       end
       wait_cycles(4);
       for (int s = 0; s < SITES; s++)
         if (dark_site[s] && !bursts.exists(line_id[s])) fail($sformatf("site %0d line ended before the command", s));
       check_register(16'h0003);
+      check_register(SITE_BINS);
       if (receive) begin
         wait_cycles(30);
         check_probe(probe_site, early_count, 1'b0, "R9 of the receive reset");
@@ -1883,9 +2100,9 @@
       assert_rx_reset();
       wait_verdicts(4000);
       wait_cycles(100);
-      release_rx_reset_probed(0, 1, early_count, count);
+      release_rx_reset_probed(0, 1, early_count, count, ACCESS_READ);
       fork
-        read_register(16'h0000, value);
+        first_access(ACCESS_ID, ANY_EDGE);
       join_none
       command_queue.push_back(make_command(4'hF, 0, 1, 2, 3, 1));
       for (int s = 0; s < SITES; s++) send_frame(s, 256, 4, 0, 2, 0, 40);
@@ -2023,7 +2240,7 @@
       command_queue.push_back(make_command(4'b0110, 0, 0, 0, 0, 1));
       command_queue.push_back(taken);
       fork
-        read_register(16'h0000, value);
+        first_access(ACCESS_ID, AT_E3);
       join_none
       wait_cycles(10);
       check_first_command(taken);
@@ -2075,6 +2292,8 @@
       vif = bench_if;
       model = new();
       rng = new(32'h0C0F_FEE5);
+      race_cycle = -1;
+      current_edge = ANY_EDGE;
     endfunction
 
     // Core cycle: deliveries, outputs, register port, commands
