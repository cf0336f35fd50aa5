// Testbench sequences and checks
package bench_pkg;
  import okanagan_pkg::*;
  import csi2_pkg::*;
  import okanagan_model_pkg::*;

  localparam int FS_WINDOW = 1100;
  localparam int DELIVERY_DELAY = 8;
  localparam int MAX_ERRORS = 20;

  // One packet as sent on a site's four lanes
  class Burst;
    int id;
    int site;
    byte_queue_t bytes;
    bit frame_start;
    bit started;
    bit discard;
    bit overflow_here;
  endclass

  class Bench;
    virtual concentrator_if vif;
    real core_period;
    real rx_period;
    ConcentratorModel model;
    Rng rng;
    string test_name;
    int errors;
    int watchdog_cycles;

    // Core side state
    int cycle;
    int core_accept_cycle;
    int last_command_cycle;
    int commands_sent;
    bit [15:0] command_queue[$];
    int bins_seen;
    int verdict_cycle[SITES];

    // Register port state
    localparam int REG_IDLE = 0;
    localparam int REG_WAIT = 1;
    localparam int REG_HOLD = 2;
    int reg_state;
    int reg_start;
    bit request_write[$];
    bit [15:0] request_address[$];
    bit [31:0] request_data[$];
    bit request_check[$];
    int requests_posted;
    int requests_done;
    bit [31:0] replies[int];
    bit current_check;

    // Receive side state
    int rx_cycle;
    bit [35:0] slots[SITES][$];
    int slot_start[SITES][$];
    int slot_end[SITES][$];
    longint slot_base[SITES];
    longint lane_free[SITES][4];
    Burst bursts[int];
    int next_burst;
    bit site_blocked[SITES];
    int idle_run[SITES];
    int unblock_idle[SITES];
    int last_fs_cycle[SITES];
    int last_arrival_cycle;
    int first_burst_cycle[SITES];
    longint pixels_sent[SITES];
    Burst delivery[$];
    int delivery_due[$];
    bit hold_delivery;
    int full_check_lane;
    bit streaming;

    // Failures and the end of a run
    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    function void abort_run(string message);
      $display("ERROR cycle %0d: %s", cycle, message);
      $display("BENCH FAIL %s: %0d errors", test_name, errors + 1);
      $finish;
    endfunction

    task finish_run();
      if (model.expected_verdicts() != 0) fail($sformatf("%0d verdicts never arrived", model.expected_verdicts()));
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    endtask

    function void deliver_due();
      if (hold_delivery) return;
      while (delivery.size() > 0 && delivery_due[0] <= cycle) begin
        Burst burst;
        burst = delivery.pop_front();
        void'(delivery_due.pop_front());
        if (burst.overflow_here) model.overflow_expected(burst.site);
        else model.deliver_burst(burst.site, burst.bytes);
      end
    endfunction

    function void watch_outputs();
      string message;
      if (vif.core_rst_n !== 1'b1 || cycle < core_accept_cycle) begin
        if (vif.seq_bin_valid === 1'b1) fail("seq_bin_valid during reset");
        return;
      end
      if (vif.seq_bin_valid !== 1'b0 && vif.seq_bin_valid !== 1'b1) fail("seq_bin_valid unknown");
      if (vif.reg_ack !== 1'b0 && vif.reg_ack !== 1'b1) fail("reg_ack unknown");
      if (vif.seq_bin_valid === 1'b0 && vif.seq_bin !== 16'd0) fail($sformatf("seq_bin %04h without seq_bin_valid", vif.seq_bin));
      if (vif.seq_bin_valid === 1'b1) begin
        bins_seen++;
        for (int s = 0; s < SITES; s++) if (vif.seq_bin[4 * s +: 4] != 0) verdict_cycle[s] = cycle;
        if (model.bin_word(vif.seq_bin, message) != 0) fail($sformatf("bin word %04h:%s", vif.seq_bin, message));
        else $display("cycle %0d: bin word %04h", cycle, vif.seq_bin);
      end
    endfunction

    function int ack_limit(bit [15:0] address);
      if (address[15:12] == 4'd0) return 4;
      if (address[15:12] <= 4'(LANES) && address[11]) return 600;
      return 16;
    endfunction

    function void complete_request();
      bit [31:0] expected;
      bit [31:0] mask;
      bit undefined_sum;
      int latency;
      int start;
      start = (reg_start > core_accept_cycle) ? reg_start : core_accept_cycle;
      latency = cycle - start;
      if (latency > ack_limit(vif.reg_addr)) fail($sformatf("reg_ack for %04h after %0d cycles", vif.reg_addr, latency));
      replies[requests_done + 1] = vif.reg_rdata;
      if (vif.reg_write) begin
        model.write(vif.reg_addr, vif.reg_wdata);
        if (vif.reg_rdata !== 32'd0) fail($sformatf("write to %04h acknowledged with data %08h", vif.reg_addr, vif.reg_rdata));
      end else if (current_check) begin
        mask = model.predict(vif.reg_addr, expected);
        mask = mask & stable_mask(vif.reg_addr);
        // a column sum that no frame has written is undefined and may read as unknown
        undefined_sum = vif.reg_addr[15:12] != 0 && vif.reg_addr[15:12] <= 4'(LANES) && vif.reg_addr[11] && mask == 0;
        if (((vif.reg_rdata ^ expected) & mask) != 0 || ($isunknown(vif.reg_rdata) && !undefined_sum))
          fail($sformatf("read %04h: %08h, expected %08h (mask %08h)", vif.reg_addr, vif.reg_rdata, expected, mask));
      end
      requests_done++;
    endfunction

    function void drive_register_port();
      if (reg_state == REG_HOLD) begin
        if (vif.reg_ack === 1'b1) fail("reg_ack longer than one cycle");
        reg_state = REG_IDLE;
      end else if (reg_state == REG_WAIT) begin
        if (vif.reg_ack === 1'b1 && vif.core_rst_n === 1'b1 && cycle > core_accept_cycle) begin
          complete_request();
          reg_state = REG_HOLD;
          return;
        end
        if (vif.reg_ack === 1'b1) fail("reg_ack before the fourth edge after reset");
        if (cycle - reg_start > 5000) abort_run($sformatf("no reg_ack for %04h", vif.reg_addr));
        return;
      end else if (vif.reg_ack === 1'b1 && vif.core_rst_n === 1'b1) begin
        fail("reg_ack without a request");
      end
      if (request_address.size() > 0) begin
        vif.reg_req = 1'b1;
        vif.reg_write = request_write.pop_front();
        vif.reg_addr = request_address.pop_front();
        vif.reg_wdata = request_data.pop_front();
        current_check = request_check.pop_front();
        reg_start = cycle;
        reg_state = REG_WAIT;
      end else begin
        vif.reg_req = 1'b0;
        vif.reg_addr = 16'(rng.next());
        vif.reg_wdata = rng.next();
        vif.reg_write = rng.next() % 2 == 0;
      end
    endfunction

    function void drive_command_port();
      vif.seq_cmd_valid = 1'b0;
      vif.seq_cmd = 16'(rng.next());
      if (command_queue.size() == 0) return;
      vif.seq_cmd_valid = 1'b1;
      vif.seq_cmd = command_queue.pop_front();
      commands_sent++;
      if (vif.core_rst_n === 1'b1 && cycle >= core_accept_cycle) begin
        model.command(vif.seq_cmd);
        last_command_cycle = cycle;
        $display("cycle %0d: command %04h", cycle, vif.seq_cmd);
      end
    endfunction

    // Quiet: nothing on the pins, nothing in the design, no step in flight
    function bit traffic_quiet();
      for (int s = 0; s < SITES; s++) if (slots[s].size() > 0) return 1'b0;
      if (delivery.size() > 0) return 1'b0;
      return cycle - last_arrival_cycle > 1500;
    endfunction

    // Bits of a read that do not depend on timing the bench cannot see
    function bit [31:0] stable_mask(bit [15:0] address);
      int offset;
      LaneModel lane;
      offset = int'(address[11:0]);
      if (address[15:12] == 4'd0) begin
        if (offset >= 'h010 || offset == 'h002) return traffic_quiet() ? '1 : '0;
        if (offset == 'h004) return (model.expected_verdicts() == 0 && traffic_quiet()) ? '1 : '0;
        return '1;
      end
      if (address[15:12] > 4'(LANES)) return '1;
      lane = model.lanes[address[15:12] - 1];
      if (offset <= COLUMN_MAX) return '1;
      if (offset == DRAINED_FRAMES) return traffic_quiet() ? '1 : '0;
      if (cycle - last_command_cycle < 30 && (offset == STATUS || (offset >= ACTIVE_BASE && offset <= ACTIVE_BASE + 5)))
        return '0;
      if (offset >= ACTIVE_BASE && offset <= ACTIVE_BASE + 5) return '1;
      if (lane.state == LANE_RUNNING || lane.state == LANE_FINISHED) return (offset == STATUS) ? 32'h0001_F00C : '0;
      return '1;
    endfunction

    function void drive_site(int s);
      bit [35:0] entry;
      int start_id;
      int end_id;
      bit busy;
      entry = '0;
      start_id = -1;
      end_id = -1;
      if (slots[s].size() > 0) begin
        entry = slots[s].pop_front();
        start_id = slot_start[s].pop_front();
        end_id = slot_end[s].pop_front();
        slot_base[s]++;
      end
      busy = 1'b0;
      for (int j = 0; j < 4; j++) begin
        vif.rx_valid[4 * j + s] = entry[9 * j + 8];
        vif.rx_data[8 * (4 * j + s) +: 8] = entry[9 * j + 8] ? entry[9 * j +: 8] : 8'(rng.next());
        busy |= entry[9 * j + 8];
      end

      // receive reset: wait for idle lanes before taking a burst
      idle_run[s] = busy ? 0 : idle_run[s] + 1;
      if (site_blocked[s] && vif.rx_rst_n === 1'b1 && vif.core_rst_n === 1'b1 && idle_run[s] >= unblock_idle[s])
        site_blocked[s] = 1'b0;

      if (start_id >= 0) begin
        bursts[start_id].started = 1'b1;
        if (site_blocked[s] || vif.rx_rst_n !== 1'b1 || vif.core_rst_n !== 1'b1) bursts[start_id].discard = 1'b1;
        if (first_burst_cycle[s] < 0) first_burst_cycle[s] = cycle;

        // an overflow closes the frame in mid-burst, so the model learns of it at the start
        if (bursts[start_id].overflow_here && !bursts[start_id].discard) begin
          delivery.push_back(bursts[start_id]);
          delivery_due.push_back(cycle + DELIVERY_DELAY);
        end
      end
      if (end_id >= 0) begin
        Burst burst;
        burst = bursts[end_id];
        bursts.delete(end_id);
        if (vif.rx_rst_n !== 1'b1 || vif.core_rst_n !== 1'b1) burst.discard = 1'b1;
        if (!burst.discard && !burst.overflow_here) begin
          delivery.push_back(burst);
          delivery_due.push_back(cycle + DELIVERY_DELAY);
          last_arrival_cycle = cycle;
          if (burst.frame_start) last_fs_cycle[s] = cycle;
        end
      end
    endfunction

    // Place a packet on the four lanes of a site
    function void send_bytes(int site, const ref byte_queue_t bytes, input int gap = 2, input int skew = 0,
                                       input bit frame_start = 1'b0, input bit overflow_here = 1'b0);
      Burst burst;
      int skews[4];
      int count;
      longint start;
      longint candidate;
      longint first;
      longint last;
      longint position;
      int relative;

      burst = new();
      burst.id = next_burst++;
      burst.site = site;
      burst.bytes = bytes;
      burst.frame_start = frame_start;
      burst.overflow_here = overflow_here;
      bursts[burst.id] = burst;

      // start so that every lane keeps its gap
      start = 0;
      for (int j = 0; j < 4; j++) begin
        skews[j] = (skew > 0) ? rng.range(0, skew) : 0;
        candidate = lane_free[site][j] + gap;
        if (candidate < slot_base[site]) candidate = slot_base[site];
        candidate = candidate - skews[j];
        if (j == 0 || candidate > start) start = candidate;
      end
      first = start + 100;
      last = 0;
      for (int j = 0; j < 4; j++) begin
        count = (bytes.size() - j + 3) / 4;
        for (int m = 0; m < count; m++) begin
          position = start + skews[j] + m;
          relative = int'(position - slot_base[site]);
          while (slots[site].size() <= relative) begin
            slots[site].push_back('0);
            slot_start[site].push_back(-1);
            slot_end[site].push_back(-1);
          end
          slots[site][relative][9 * j +: 9] = {1'b1, bytes[j + 4 * m]};
        end
        if (start + skews[j] < first) first = start + skews[j];
        if (start + skews[j] + count - 1 > last) last = start + skews[j] + count - 1;
        lane_free[site][j] = start + skews[j] + count;
      end
      relative = int'(first - slot_base[site]);
      slot_start[site][relative] = burst.id;
      relative = int'(last - slot_base[site]);
      slot_end[site][relative] = burst.id;
    endfunction

    // Pixels of one line
    function pixel_queue_t make_pixels(int count, int mode);
      pixel_queue_t pixels;
      for (int i = 0; i < count; i++) begin
        case (mode)
          1: pixels.push_back(10'(rng.range(40, 980)));
          2: pixels.push_back((rng.range(0, 63) == 0) ? 10'(rng.range(0, 1023)) : 10'(rng.range(300, 700)));
          default: pixels.push_back(10'(rng.range(0, 1023)));
        endcase
      end
      return pixels;
    endfunction

    function void send_short(int site, bit [5:0] data_type, int gap = 2, int skew = 0, bit [1:0] channel = 2'd0);
      byte_queue_t packet;
      packet = short_packet(channel, data_type, 16'(rng.next()));
      send_bytes(site, packet, gap, skew, data_type == DT_FRAME_START && channel == 0);
    endfunction

    function void send_pixels(int site, const ref pixel_queue_t pixels, input int gap = 2, input int skew = 0,
                                        input bit overflow_here = 1'b0);
      byte_queue_t payload;
      byte_queue_t packet;
      payload = raw10_pack(pixels);
      packet = long_packet(2'd0, DT_RAW10, payload);
      pixels_sent[site] += pixels.size();
      send_bytes(site, packet, gap, skew, 1'b0, overflow_here);
    endfunction

    function void send_line(int site, int width, int mode = 0, int gap = 2, int skew = 0,
                                      bit overflow_here = 1'b0);
      pixel_queue_t pixels;
      pixels = make_pixels(width, mode);
      send_pixels(site, pixels, gap, skew, overflow_here);
    endfunction

    function void send_frame(int site, int width, int lines, int mode = 0, int gap = 2, int skew = 0,
                                       int lead = 2);
      send_short(site, DT_FRAME_START, lead, skew);
      for (int l = 0; l < lines; l++) send_line(site, width, mode, gap, skew);
      send_short(site, DT_FRAME_END, gap, skew);
    endfunction

    // Waits
    task wait_cycles(int count);
      repeat (count) @(negedge vif.core_clk);
    endtask

    function bit sites_idle();
      for (int s = 0; s < SITES; s++) if (slots[s].size() > 0) return 1'b0;
      return delivery.size() == 0;
    endfunction

    task wait_sites_idle();
      while (!sites_idle()) @(negedge vif.core_clk);
    endtask

    task settle(int extra = 1600);
      wait_sites_idle();
      wait_cycles(extra);
    endtask

    function bit lanes_busy();
      for (int n = 0; n < LANES; n++)
        if (model.lanes[n].state == LANE_RUNNING || model.lanes[n].state == LANE_FINISHED) return 1'b1;
      return 1'b0;
    endfunction

    function bit lanes_armed();
      for (int n = 0; n < LANES; n++) if (model.lanes[n].state == LANE_ARMED) return 1'b1;
      return 1'b0;
    endfunction

    task wait_verdicts(int limit = 60000);
      int waited;
      waited = 0;
      while ((lanes_busy() || lanes_armed() || model.expected_verdicts() > 0) && waited < limit) begin
        @(negedge vif.core_clk);
        waited++;
      end
      if (waited >= limit) fail("verdicts did not arrive");
    endtask

    // Step commands
    function bit [15:0] make_command(bit [3:0] mask, int site0, int site1, int site2, int site3, int frames);
      return {2'(site3), 2'(site2), 2'(site1), 2'(site0), mask, 4'(frames - 1)};
    endfunction

    // Hold a command while a frame start of a site it touches may be on its way to a lane
    task wait_command_window(bit [15:0] value);
      bit [3:0] sites;
      bit clear;
      sites = '0;
      for (int n = 0; n < LANES; n++) begin
        if (!value[4 + n]) continue;
        sites[value[8 + 2 * n +: 2]] = 1'b1;
        sites[model.lanes[n].selection] = 1'b1;
      end
      do begin
        clear = 1'b1;
        for (int s = 0; s < SITES; s++)
          if (sites[s] && last_fs_cycle[s] > -FS_WINDOW && cycle - last_fs_cycle[s] <= FS_WINDOW) clear = 1'b0;
        if (!clear) @(negedge vif.core_clk);
      end while (!clear);
    endtask

    task command(bit [15:0] value, bit guard = 1'b1);
      int target;
      if (guard) wait_command_window(value);
      target = commands_sent + command_queue.size() + 1;
      command_queue.push_back(value);
      while (commands_sent < target) @(negedge vif.core_clk);
    endtask

    // Register accesses
    task register_access(bit write, bit [15:0] address, bit [31:0] data, bit check, output bit [31:0] result);
      int target;
      if (write && address[15:12] != 0 && address[15:12] <= 4'(LANES) && address[11:0] <= COLUMN_MAX)
        while (cycle - last_command_cycle < 24) @(negedge vif.core_clk);
      requests_posted++;
      target = requests_posted;
      request_write.push_back(write);
      request_address.push_back(address);
      request_data.push_back(data);
      request_check.push_back(check);
      while (requests_done < target) @(negedge vif.core_clk);
      result = replies[target];
      replies.delete(target);
    endtask

    // Queue a request without waiting, so that requests follow each other in consecutive cycles
    function void post_request(bit write, bit [15:0] address, bit [31:0] data, bit check);
      requests_posted++;
      request_write.push_back(write);
      request_address.push_back(address);
      request_data.push_back(data);
      request_check.push_back(check);
    endfunction

    task wait_requests();
      while (requests_done < requests_posted) @(negedge vif.core_clk);
    endtask

    task write_register(bit [15:0] address, bit [31:0] data);
      bit [31:0] ignored;
      register_access(1'b1, address, data, 1'b0, ignored);
    endtask

    task check_register(bit [15:0] address);
      bit [31:0] ignored;
      register_access(1'b0, address, '0, 1'b1, ignored);
    endtask

    task read_register(bit [15:0] address, output bit [31:0] data);
      register_access(1'b0, address, '0, 1'b0, data);
    endtask

    function bit [15:0] lane_address(int lane, int offset);
      return {4'(lane + 1), 12'(offset)};
    endfunction

    task set_limits(int lane, int hot_threshold, int dead_threshold, int hot_limit, int dead_limit,
                              int column_min, int column_max);
      write_register(lane_address(lane, HOT_THRESHOLD), hot_threshold);
      write_register(lane_address(lane, DEAD_THRESHOLD), dead_threshold);
      write_register(lane_address(lane, HOT_LIMIT), hot_limit);
      write_register(lane_address(lane, DEAD_LIMIT), dead_limit);
      write_register(lane_address(lane, COLUMN_MIN), column_min);
      write_register(lane_address(lane, COLUMN_MAX), column_max);
    endtask

    task default_limits(int lane);
      set_limits(lane, 'h3FF, 0, 'hFFFFFF, 'hFFFFFF, 0, 'hFFFFFF);
    endtask

    // Random value of a random width, so that every bit of a field is set in some draw
    function int random_wide(int width);
      int bits;
      bits = rng.range(0, width);
      if (bits == 0) return 0;
      return int'((rng.next() & ((32'd1 << bits) - 1)) | (32'd1 << (bits - 1)));
    endfunction

    task random_full_limits(int lane);
      set_limits(lane, rng.range(0, 1023), rng.range(0, 1023), random_wide(24), random_wide(24),
                 (rng.range(0, 3) == 0) ? random_wide(24) : random_wide(13), random_wide(24));
    endtask

    // A write followed at once by reads of the same lane, so that a stray answer to the write
    // would complete a read
    task write_then_read(int lane);
      for (int r = 0; r < 3; r++) begin
        case (r)
          0: post_request(1'b1, lane_address(lane, COLUMN_SUM + rng.range(0, MAX_COLUMNS - 1)), rng.next(), 1'b0);
          1: post_request(1'b1, lane_address(lane, STATUS + rng.range(0, 6)), rng.next(), 1'b0);
          default: post_request(1'b1, lane_address(lane, HISTOGRAM + rng.range(0, HIST_BINS - 1)), rng.next(), 1'b0);
        endcase
        for (int k = 0; k <= COLUMN_MAX; k++) post_request(1'b0, lane_address(lane, k), '0, 1'b1);
      end
      wait_requests();
    endtask

    // Read back a lane where the model can predict it
    task check_lane(int lane);
      bit [31:0] expected;
      bit [31:0] mask;
      int columns;
      $display("cycle %0d: checking lane %0d", cycle, lane);
      for (int k = 0; k <= COLUMN_MAX; k++) check_register(lane_address(lane, k));
      for (int k = 0; k <= 5; k++) check_register(lane_address(lane, ACTIVE_BASE + k));
      for (int k = STATUS; k <= FRAME_SIZE; k++) check_register(lane_address(lane, k));

      // unused offsets between the registers read 0
      check_register(lane_address(lane, 'h006 + rng.range(0, 1)));
      check_register(lane_address(lane, 'h00E + rng.range(0, 1)));
      check_register(lane_address(lane, FRAME_SIZE + rng.range(1, 9)));
      check_register(lane_address(lane, FAIL_ENTRY + rng.range(16, 31)));
      check_register(lane_address(lane, HISTOGRAM + HIST_BINS));
      check_register(lane_address(lane, HISTOGRAM + rng.range(HIST_BINS + 1, 63)));
      if (model.lanes[lane].stats_known) begin
        for (int k = 0; k < 16; k++) check_register(lane_address(lane, FAIL_ENTRY + k));
        for (int b = 0; b < HIST_BINS; b++) check_register(lane_address(lane, HISTOGRAM + b));
      end
      columns = 0;
      while (columns < MAX_COLUMNS && model.lanes[lane].column_known[columns]) columns++;
      if (columns > 0) begin
        for (int c = 0; c < 8 && c < columns; c++) check_register(lane_address(lane, COLUMN_SUM + c));
        for (int c = columns - 8; c < columns; c++) if (c >= 8) check_register(lane_address(lane, COLUMN_SUM + c));
        repeat (6) check_register(lane_address(lane, COLUMN_SUM + rng.range(0, columns - 1)));
      end
    endtask

    task check_top();
      $display("cycle %0d: checking top registers", cycle);
      for (int k = 0; k <= 4; k++) check_register(16'(k));
      for (int k = 'h010; k < 'h010 + 8 * SITES; k++) check_register(16'(k));
    endtask

    // Writes to one top register leave the other counters alone
    task check_counter_writes();
      $display("case: writes to single top registers");
      settle(200);
      for (int s = 0; s < SITES; s++) write_register(16'('h010 + 8 * s + (3 * s + 1) % 8), 32'd0);
      write_register(16'h0002, 32'd0);
      write_register(16'h0000, rng.next());
      write_register(16'h0003, rng.next());
      write_register(16'(5 + rng.range(0, 10)), rng.next());
      write_register(16'(16'h0030 + rng.range(0, 15)), rng.next());
      check_top();
    endtask

    task check_everything();
      check_top();
      for (int n = 0; n < LANES; n++) check_lane(n);
    endtask

    // Resets
    task release_core_reset();
      @(posedge vif.core_clk);
      #(core_period / 4.0);
      vif.core_rst_n = 1'b1;
      core_accept_cycle = cycle + 3;
      fork
        begin
          repeat (5) @(negedge vif.rx_clk);
          if (vif.rx_rst_n === 1'b1 && vif.core_rst_n === 1'b1) for (int s = 0; s < SITES; s++) site_blocked[s] = 1'b0;
        end
      join_none
    endtask

    task assert_core_reset();
      vif.core_rst_n = 1'b0;
      core_accept_cycle = 32'h7FFF_FFFF;
      model.core_reset();
      delivery.delete();
      delivery_due.delete();
      foreach (bursts[id]) if (bursts[id].started) bursts[id].discard = 1'b1;
      for (int s = 0; s < SITES; s++) begin
        site_blocked[s] = 1'b1;
        unblock_idle[s] = 1 << 30;
      end
    endtask

    task assert_rx_reset();
      @(negedge vif.rx_clk);
      vif.rx_rst_n = 1'b0;
      delivery.delete();
      delivery_due.delete();
      model.receive_reset();
      foreach (bursts[id]) if (bursts[id].started) bursts[id].discard = 1'b1;
      for (int s = 0; s < SITES; s++) begin
        site_blocked[s] = 1'b1;
        unblock_idle[s] = 1 << 30;
      end
    endtask

    task release_rx_reset();
      @(posedge vif.rx_clk);
      #(rx_period / 4.0);
      vif.rx_rst_n = 1'b1;
      for (int s = 0; s < SITES; s++) begin
        idle_run[s] = 0;
        unblock_idle[s] = 10;
      end
    endtask

    task start_up();
      bit [31:0] value;
      for (int s = 0; s < SITES; s++) begin
        slot_base[s] = 0;
        for (int j = 0; j < 4; j++) lane_free[s][j] = -100;
        site_blocked[s] = 1'b1;
        unblock_idle[s] = 1 << 30;
        last_fs_cycle[s] = -100000;
        first_burst_cycle[s] = -1;
        pixels_sent[s] = 0;
        verdict_cycle[s] = 0;
      end
      core_accept_cycle = 32'h7FFF_FFFF;
      last_command_cycle = -1000;
      last_arrival_cycle = -100000;
      if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 200000;
      self_check_packets();
      repeat (10) @(negedge vif.core_clk);
      vif.rx_rst_n = 1'b1;
      release_core_reset();
      wait_cycles(20);
      $display("cycle %0d: out of reset, test %s", cycle, test_name);
    endtask

    // Header code sanity
    function void self_check_packets();
      bit [23:0] data;
      byte_queue_t packet;
      packet = packet_header(2'd0, DT_RAW10, 16'd1280);
      flip_header_bits(packet, 13);
      if (check_header({packet[3], packet[2], packet[1], packet[0]}, data) != 1 || data != {16'd1280, 8'h2B})
        fail("single bit header error not corrected");
    endfunction

    // Full load: four sites at the full receive rate
    task test_workload();
      int frames;
      int lead;
      real rate;
      real lowest;
      frames = 12;
      command(make_command(4'hF, 0, 1, 2, 3, frames));
      for (int s = 0; s < SITES; s++) begin
        lead = 2 + rng.range(0, 300);
        for (int f = 0; f < frames; f++) send_frame(s, 1024, 4, 0, 2, 0, (f == 0) ? lead : 2);
      end
      wait_verdicts();
      lowest = 1.0e9;
      for (int s = 0; s < SITES; s++) begin
        rate = real'(pixels_sent[s]) / (real'(verdict_cycle[s] - first_burst_cycle[s]) * 7.518e-3);
        $display("site %0d: %0d pixels in %0d cycles, %.1f Mpixel/s", s, pixels_sent[s],
                 verdict_cycle[s] - first_burst_cycle[s], rate);
        if (rate < lowest) lowest = rate;
      end
      $display("FIGURE site_mpixels_per_s %0d", $rtoi(lowest));
      if (lowest < 200.0) fail($sformatf("site rate %.1f Mpixel/s below 200", lowest));
      settle();
      check_everything();
      check_counter_writes();
    endtask

    // No traffic and no commands after a few reads
    task test_idle();
      check_register(16'h0000);
      check_register(16'h0001);
      for (int n = 0; n < LANES; n++) check_register(lane_address(n, STATUS));
      wait_cycles(20000);
      if (bins_seen != 0) fail("bin word while idle");
    endtask

    // Site 0 into lane 0 in steps, the other sites silent
    task test_one_site();
      for (int step = 0; step < 3; step++) begin
        case (step)
          0: default_limits(0);
          1: set_limits(0, 1000, 0, 10, 'hFFFFFF, 0, 'hFFFFFF);
          default: set_limits(0, 'h3FF, 20, 'hFFFFFF, 5, 0, 'hFFFFFF);
        endcase
        command(make_command(4'b0001, 0, 1, 2, 3, 4));
        for (int f = 0; f < 4; f++) send_frame(0, 1024, 4);
        wait_verdicts();
        check_lane(0);
      end
      settle();
      check_everything();
    endtask

    // Several lanes on one site, unselected sites, lanes moved between sites
    task test_multicast();
      bit [31:0] value;
      set_limits(1, 'h3FF, 30, 'hFFFFFF, 0, 0, 'hFFFFFF);
      set_limits(2, 990, 0, 0, 'hFFFFFF, 0, 'hFFFFFF);

      // lanes 0 to 2 on site 1, lane 3 on site 3
      command(make_command(4'hF, 1, 1, 1, 3, 2));
      for (int f = 0; f < 2; f++) send_frame(1, 256, 8);
      for (int f = 0; f < 2; f++) send_frame(3, 256, 8);
      send_frame(0, 128, 4);
      send_frame(2, 128, 4);
      wait_verdicts();
      settle();
      check_everything();

      // lanes 0, 2 and 3 on site 2 with narrow frames back to back, lane 1 on site 0
      set_limits(3, 'h3FF, 0, 'hFFFFFF, 'hFFFFFF, 10000, 'hFFFFFF);
      command(make_command(4'hF, 2, 0, 2, 2, 3));
      for (int f = 0; f < 3; f++) send_frame(2, 32, 8);
      for (int f = 0; f < 3; f++) send_frame(0, 256, 4);
      send_frame(1, 64, 2);
      send_frame(3, 64, 2);
      for (int k = 0; k < 4; k++) begin
        wait_cycles(200);
        read_register(lane_address(0, COLUMN_SUM + 8 * k), value);
      end
      wait_verdicts();
      settle();
      check_everything();

      // lane 1 alone on site 2, which idle lanes 0, 2 and 3 still select
      command(make_command(4'b0010, 0, 2, 0, 0, 2));
      for (int f = 0; f < 2; f++) send_frame(2, 512, 4);
      wait_verdicts();
      settle();
      check_everything();

      carry_step();
      site_switch_sweep();
    endtask

    function int value_in_bin(int bin);
      return rng.range((bin * 1024 + HIST_BINS - 1) / HIST_BINS, ((bin + 1) * 1024 + HIST_BINS - 1) / HIST_BINS - 1);
    endfunction

    function void add_pair(ref pixel_queue_t pixels, ref int counts[HIST_BINS], input int even_bin, input int odd_bin);
      pixels.push_back(10'(value_in_bin(even_bin)));
      pixels.push_back(10'(value_in_bin(odd_bin)));
      counts[even_bin]++;
      counts[odd_bin]++;
    endfunction

    // Pixels that take every third histogram bin past 4,096 counts. Near the carry a bin steps by 1
    // and 2 in one of three patterns, which pass 4,093 and wrap from 4,094 by 2, from 4,095 by 2
    // and from 4,095 by 1. A step of 1 pairs the pixel with one of the opposite bin.
    function void carry_pixels(int total, ref pixel_queue_t pixels);
      int counts[HIST_BINS];
      int steps[$];
      int filler;
      foreach (counts[b]) counts[b] = 0;
      pixels.delete();
      for (int b = 0; b < HIST_BINS; b += 3) begin
        filler = (b + HIST_BINS / 2) % HIST_BINS;
        while (counts[b] <= 4088) add_pair(pixels, counts, b, b);
        if (counts[b] == 4089) add_pair(pixels, counts, b, filler);
        case ((b / 3) % 3)
          0: steps = '{1, 2, 2, 2, 1, 2};
          1: steps = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
          default: steps = '{2, 1, 1, 2, 2, 2};
        endcase
        foreach (steps[i]) begin
          if (steps[i] == 2) add_pair(pixels, counts, b, b);
          else if (i % 2 == 0) add_pair(pixels, counts, b, filler);
          else add_pair(pixels, counts, filler, b);
        end
      end
      if (pixels.size() > total) fail($sformatf("carry pixels need %0d pixels, the frames hold %0d", pixels.size(), total));
      while (pixels.size() < total) pixels.push_back(10'(rng.range(0, 1023)));
    endfunction

    // Every lane on site 0 for three long frames, with thresholds anywhere in their range and the
    // hot and dead limits at or one below the counts that they give. The receive clock runs
    // faster so that the lanes, not the site, set the pace.
    task carry_step();
      pixel_queue_t pixels;
      pixel_queue_t line;
      int frames;
      int lines;
      int width;
      int hot_threshold;
      int dead_threshold;
      int hot;
      int dead;
      $display("case: histogram carries on every lane");
      frames = 3;
      lines = 10;
      width = 2000;
      carry_pixels(frames * lines * width, pixels);
      for (int n = 0; n < LANES; n++) begin
        hot_threshold = rng.range(0, 1023);
        dead_threshold = rng.range(0, 1023);
        hot = 0;
        dead = 0;
        foreach (pixels[i]) begin
          if (int'(pixels[i]) >= hot_threshold) hot++;
          if (int'(pixels[i]) <= dead_threshold) dead++;
        end
        $display("lane %0d: hot at %0d gives %0d, dead at %0d gives %0d", n, hot_threshold, hot, dead_threshold, dead);
        set_limits(n, hot_threshold, dead_threshold, (hot > 0) ? hot - n % 2 : 0, (dead > 0) ? dead - n / 2 : 0,
                   0, 'hFFFFFF);
      end
      rx_period = core_period * 1.7;
      command(make_command(4'hF, 0, 0, 0, 0, frames));
      for (int f = 0; f < frames; f++) begin
        send_short(0, DT_FRAME_START);
        for (int l = 0; l < lines; l++) begin
          line = pixels[(f * lines + l) * width : (f * lines + l + 1) * width - 1];
          send_pixels(0, line);
        end
        send_short(0, DT_FRAME_END);
      end
      wait_verdicts(250000);
      settle();
      rx_period = core_period * 15.037 / 7.518;
      check_everything();
    endtask

    // Stream hot pixels on a site in one long open frame
    task stream_hot(int site);
      pixel_queue_t pixels;
      send_short(site, DT_FRAME_START);
      while (streaming) begin
        if (slots[site].size() < 300) begin
          pixels.delete();
          for (int i = 0; i < 1024; i++) pixels.push_back(10'(rng.range(1000, 1023)));
          send_pixels(site, pixels);
        end
        wait_cycles(20);
      end
      send_short(site, DT_FRAME_END);
    endtask

    // Lane 1 goes from site 1 to site 2 and back in two commands on consecutive edges, at a sweep
    // of delays after a frame start of site 1. A site 1 frame start still in the lane's queue
    // then begins the step, and the one hot event of site 2 that passed in between must be
    // dropped. The model always takes the first frame and the lane may take the second, which
    // holds the same pixels.
    task site_switch_sweep();
      pixel_queue_t pixels;
      int previous_start;
      $display("case: lane moved between sites with frame starts in flight");
      set_limits(1, 1000, 0, 0, 'hFFFFFF, 0, 'hFFFFFF);
      pixels = make_pixels(8, 1);
      command(make_command(4'b0010, 0, 1, 0, 0, 1));
      send_short(1, DT_FRAME_START);
      send_pixels(1, pixels);
      send_short(1, DT_FRAME_END);
      wait_verdicts();
      settle(200);
      model.lanes[1].drained_known = 1'b0;
      model.parsers[1].counter_known[SITE_DRAINED] = 1'b0;
      model.parsers[2].counter_known[SITE_DRAINED] = 1'b0;
      streaming = 1'b1;
      fork
        stream_hot(2);
      join_none
      wait_cycles(600);
      for (int delay = 0; delay < 48; delay++) begin
        previous_start = last_fs_cycle[1];
        hold_delivery = 1'b1;
        send_short(1, DT_FRAME_START);
        send_pixels(1, pixels);
        send_short(1, DT_FRAME_END);
        while (last_fs_cycle[1] == previous_start) wait_cycles(1);
        wait_cycles(delay);
        command_queue.push_back(make_command(4'b0010, 0, 2, 0, 0, 1));
        command(make_command(4'b0010, 0, 1, 0, 0, 1), 1'b0);
        hold_delivery = 1'b0;
        send_short(1, DT_FRAME_START);
        send_pixels(1, pixels);
        send_short(1, DT_FRAME_END);
        wait_verdicts(5000);
        while (slots[1].size() > 0) wait_cycles(1);
        wait_cycles(60);
        check_register(lane_address(1, HOT_COUNT));
        check_register(lane_address(1, PIXEL_COUNT));
        check_register(lane_address(1, FRAME_SIZE));
      end
      streaming = 1'b0;
      wait_cycles(40);
      settle();
      write_register(lane_address(1, DRAINED_FRAMES), 32'd0);
      for (int s = 0; s < SITES; s++) clear_site_counters(s);
      check_everything();
    endtask

    // Packets for the error cases
    function byte_queue_t raw10_line(int width, int mode = 0);
      pixel_queue_t pixels;
      byte_queue_t payload;
      pixels = make_pixels(width, mode);
      payload = raw10_pack(pixels);
      return long_packet(2'd0, DT_RAW10, payload);
    endfunction

    function void send_packet(int site, byte_queue_t packet, bit frame_start = 1'b0, int gap = 2);
      send_bytes(site, packet, gap, 0, frame_start);
    endfunction

    // Every lane on its own site, so that each case runs through all four parsers
    task one_frame_step(int frames = 1);
      command(make_command(4'hF, 0, 1, 2, 3, frames));
    endtask

    // Read every lane's counts and one lane in full, in turn
    task finish_step();
      wait_verdicts();
      for (int n = 0; n < LANES; n++) begin
        if (n == full_check_lane) begin
          check_lane(n);
        end else begin
          for (int k = STATUS; k <= FRAME_SIZE; k++) check_register(lane_address(n, k));
          if (model.lanes[n].stats_known) for (int k = 0; k < 4; k++) check_register(lane_address(n, FAIL_ENTRY + k));
        end
      end
      full_check_lane = (full_check_lane + 1) % LANES;
    endtask

    // Header, CRC, data type and word count errors on every site
    task test_link_errors();
      byte_queue_t packet;
      byte_queue_t payload;
      pixel_queue_t pixels;
      int first_bit;
      int second_bit;
      for (int n = 0; n < LANES; n++) set_limits(n, 1010 - 3 * n, 12 + n, 'hFFFFFF, 'hFFFFFF, 0, 'hFFFFFF);

      // corrected headers: ECC byte, word count and data identifier bits
      $display("case: corrected headers");
      one_frame_step();
      for (int s = 0; s < SITES; s++) begin
        packet = short_packet(2'd0, DT_FRAME_START, 16'd1);
        flip_header_bits(packet, 26 + s);
        send_packet(s, packet, 1'b1);
        packet = raw10_line(64);
        flip_header_bits(packet, 10 + s);
        send_packet(s, packet);
        packet = raw10_line(64);
        flip_header_bits(packet, 3 + s);
        send_packet(s, packet);
        send_line(s, 64);
        packet = short_packet(2'd0, DT_FRAME_END, 16'd1);
        flip_header_bits(packet, 17 + s);
        send_packet(s, packet);
      end
      finish_step();

      // uncorrectable header in the middle of a frame
      $display("case: uncorrectable header on line 2");
      one_frame_step();
      for (int s = 0; s < SITES; s++) begin
        send_short(s, DT_FRAME_START);
        send_line(s, 64);
        send_line(s, 64);
        packet = raw10_line(64);
        uncorrectable_pair(3 + 5 * s, first_bit, second_bit);
        flip_header_bits(packet, first_bit, second_bit);
        send_packet(s, packet);
        send_line(s, 64);
        send_short(s, DT_FRAME_END);
      end
      finish_step();

      // CRC error: the pixels still count
      $display("case: CRC error");
      one_frame_step();
      for (int s = 0; s < SITES; s++) begin
        send_short(s, DT_FRAME_START);
        send_line(s, 64);
        pixels = make_pixels(64, 0);
        payload = raw10_pack(pixels);
        packet = long_packet(2'd0, DT_RAW10, payload, 1'b1);
        send_packet(s, packet);
        send_line(s, 64);
        send_short(s, DT_FRAME_END);
      end
      finish_step();

      // uncorrectable header on line 0, then good packets and good frames
      $display("case: uncorrectable header on line 0");
      one_frame_step();
      for (int s = 0; s < SITES; s++) begin
        send_short(s, DT_FRAME_START);
        packet = raw10_line(64);
        uncorrectable_pair(11 + 3 * s, first_bit, second_bit);
        flip_header_bits(packet, first_bit, second_bit);
        send_packet(s, packet);
        for (int l = 0; l < 3; l++) send_line(s, 64);
        send_short(s, DT_FRAME_END);
      end
      finish_step();
      one_frame_step(2);
      for (int s = 0; s < SITES; s++)
        for (int f = 0; f < 2; f++) send_frame(s, 64, 4);
      finish_step();

      // unknown data types and virtual channels inside a good frame
      $display("case: unknown types and channels");
      one_frame_step();
      for (int s = 0; s < SITES; s++) begin
        send_short(s, DT_FRAME_START);
        send_line(s, 64);
        send_short(s, 6'h08 + 6'(s));
        payload.delete();
        for (int i = 0; i < 40; i++) payload.push_back(8'(rng.next()));
        packet = long_packet(2'd0, 6'h12, payload);
        send_packet(s, packet);
        pixels = make_pixels(32, 0);
        payload = raw10_pack(pixels);
        packet = long_packet(2'(1 + s % 3), DT_RAW10, payload);
        send_packet(s, packet);
        send_short(s, DT_FRAME_START, 2, 0, 2'(1 + (s + 1) % 3));
        send_short(s, DT_FRAME_END, 2, 0, 2'(1 + (s + 2) % 3));
        send_line(s, 64);
        packet = long_packet(2'd0, 6'h2A, payload);
        send_packet(s, packet);
        send_line(s, 64);
        send_short(s, DT_FRAME_END);
      end
      finish_step();

      // word count not a multiple of 5 on the last line, which gives no pixels
      $display("case: word count not a multiple of 5");
      one_frame_step();
      for (int s = 0; s < SITES; s++) begin
        send_short(s, DT_FRAME_START);
        for (int l = 0; l < 3; l++) send_line(s, 64);
        payload.delete();
        for (int i = 0; i < 81 + s; i++) payload.push_back(8'(rng.next()));
        packet = long_packet(2'd0, DT_RAW10, payload);
        send_packet(s, packet);
        send_short(s, DT_FRAME_END);
      end
      finish_step();

      // a line with another word count
      $display("case: line with a different word count");
      one_frame_step();
      for (int s = 0; s < SITES; s++) begin
        send_short(s, DT_FRAME_START);
        send_line(s, 64);
        send_line(s, 64);
        send_line(s, (s % 2 == 0) ? 60 : 68);
        send_line(s, 64);
        send_short(s, DT_FRAME_END);
      end
      finish_step();

      // word count 0 on the last line
      $display("case: empty line");
      one_frame_step();
      for (int s = 0; s < SITES; s++) begin
        send_short(s, DT_FRAME_START);
        send_line(s, 64);
        payload.delete();
        packet = long_packet(2'd0, DT_RAW10, payload);
        send_packet(s, packet);
        send_short(s, DT_FRAME_END);
      end
      finish_step();

      // a line and a frame end outside any frame, then a good frame
      $display("case: packets outside a frame");
      one_frame_step();
      for (int s = 0; s < SITES; s++) begin
        send_line(s, 64);
        send_short(s, DT_FRAME_END);
        send_frame(s, 64, 3);
      end
      finish_step();

      // frame start in an open frame
      $display("case: frame start in an open frame");
      one_frame_step(2);
      for (int s = 0; s < SITES; s++) begin
        send_short(s, DT_FRAME_START);
        send_line(s, 64);
        send_line(s, 64);
        send_short(s, DT_FRAME_START);
        send_line(s, 64);
        send_short(s, DT_FRAME_END);
      end
      finish_step();

      // a good frame after all of them
      $display("case: good frame");
      one_frame_step();
      for (int s = 0; s < SITES; s++) send_frame(s, 64, 4);
      finish_step();
      settle();
      check_everything();
    endtask

    // Lane skew at its tolerance
    task test_skew();
      for (int n = 0; n < LANES; n++) random_full_limits(n);
      command(make_command(4'hF, 0, 1, 2, 3, 3));
      for (int s = 0; s < SITES; s++)
        for (int f = 0; f < 3; f++) send_frame(s, 128, 6, 0, 2 + f % 2, 4, 2 + 5 * s);
      wait_verdicts();
      settle();
      check_everything();
      for (int n = 0; n < LANES; n++) random_full_limits(n);
      command(make_command(4'hF, 1, 2, 3, 0, 2));
      for (int s = 0; s < SITES; s++)
        for (int f = 0; f < 2; f++) send_frame(s, 252, 4, 0, 2, 4);
      wait_verdicts();
      settle();
      check_everything();
    endtask

    task clear_site_counters(int site);
      for (int k = 0; k < 8; k++) write_register(16'('h010 + 8 * site + k), 32'd0);
    endtask

    task expect_overflow_count(int site);
      bit [31:0] value;
      read_register(16'('h010 + 8 * site + SITE_OVERFLOWS), value);
      if (value == 0) fail($sformatf("SITE_OVERFLOWS of site %0d is 0", site));
      $display("site %0d: %0d overflow markers", site, value);
    endtask

    // Reorder-buffer overflow with a receive clock above the core clock
    task test_overflow();
      rx_period = core_period * 0.9;
      wait_cycles(50);

      // overflow in a running step on site 0 and on site 1, which idle lane 1 drains
      $display("case: overflow mid-frame");
      command(make_command(4'b0001, 0, 1, 2, 3, 1));
      // a 2,048-pixel line outgrows the buffer near its end at this receive rate, so the
      // first line is the one that overflows
      for (int s = 0; s < 2; s++) begin
        send_short(s, DT_FRAME_START);
        send_line(s, 2048, 0, 2, 0, 1'b1);
        for (int l = 1; l < 4; l++) send_line(s, 2048);
        send_short(s, DT_FRAME_END);
      end
      wait_verdicts();
      settle(3000);
      check_register(16'h0002);
      expect_overflow_count(0);
      expect_overflow_count(1);
      write_register(16'h0002, 32'h1);
      check_register(16'h0002);
      write_register(16'h0002, 32'h2);
      check_register(16'h0002);
      clear_site_counters(0);
      clear_site_counters(1);
      check_everything();

      // overflow in the last line, which hides the frame end
      $display("case: overflow hides the frame end");
      command(make_command(4'b0001, 0, 1, 2, 3, 1));
      send_short(0, DT_FRAME_START);
      send_line(0, 2048, 0, 2, 0, 1'b1);
      send_short(0, DT_FRAME_END);
      wait_verdicts();
      settle(3000);
      check_register(16'h0002);
      expect_overflow_count(0);
      write_register(16'h0002, 32'hF);
      clear_site_counters(0);
      check_everything();

      // later frames bin as usual
      $display("case: frames after the overflow");
      set_limits(0, 1000, 20, 'hFFFFFF, 'hFFFFFF, 0, 'hFFFFFF);
      command(make_command(4'b0011, 0, 1, 2, 3, 2));
      for (int s = 0; s < 2; s++)
        for (int f = 0; f < 2; f++) begin
          send_short(s, DT_FRAME_START, 600);
          for (int l = 0; l < 4; l++) send_line(s, 1024, 0, 600);
          send_short(s, DT_FRAME_END);
        end
      wait_verdicts();
      settle(3000);
      check_everything();

      // A receive reset starts each buffer at entry 0, and each filler packet moves the marker by
      // one entry. The clock phase can move it by one more, so eight rounds are needed to place a
      // marker at each position of the four-entry read queue on every site.
      for (int round = 0; round < 8; round++) begin
        $display("case: overflow marker moved by %0d words", round);
        assert_rx_reset();
        wait_cycles(20);
        release_rx_reset();
        wait_cycles(40);
        command(make_command(4'hF, 0, 1, 2, 3, 1));
        for (int s = 0; s < SITES; s++) begin
          send_short(s, DT_FRAME_START);
          for (int k = 0; k < (round + s) % 8; k++) send_short(s, 6'h08);
          send_line(s, 2048, 0, 2, 0, 1'b1);
          send_short(s, DT_FRAME_END);
        end
        wait_verdicts();
        settle(1000);
        check_register(16'h0002);
        for (int s = 0; s < SITES; s++) expect_overflow_count(s);
        write_register(16'h0002, 32'hF);
        for (int s = 0; s < SITES; s++) begin
          write_register(16'('h010 + 8 * s + SITE_LINES), 32'd0);
          write_register(16'('h010 + 8 * s + SITE_OVERFLOWS), 32'd0);
        end
      end
      check_everything();
    endtask

    // Largest and smallest sizes
    task test_sizes();
      // 4,097 lines on every site at once
      $display("case: line numbers from 4,096");
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 4 + 4 * (s % 2), 4097);
      wait_verdicts(120000);
      settle();
      check_everything();

      // one frame each: 2,048 columns, 2,056-pixel lines, 2,044 columns, 2,040 columns
      $display("case: size limits");
      set_limits(2, 'h3FF, 0, 'hFFFFFF, 'hFFFFFF, 0, 2000);
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      send_frame(0, 2048, 3);
      send_frame(1, 2056, 2);
      send_frame(2, 2044, 4, 1);
      send_frame(3, 2040, 2, 2);
      wait_verdicts();
      settle();
      check_everything();

      // four frames each: 2,048 x 2 at full rate, 8k+4 columns, lines of two and four pairs
      $display("case: back to back frames");
      set_limits(2, 'h3FF, 0, 'hFFFFFF, 'hFFFFFF, 0, 3000);
      set_limits(3, 'h3FF, 0, 'hFFFFFF, 'hFFFFFF, 2600, 'hFFFFFF);
      command(make_command(4'hF, 0, 1, 2, 3, 4));
      for (int f = 0; f < 4; f++) begin
        send_frame(0, 2048, 2);
        send_frame(1, 2044, 3, 0, 3);
        send_frame(2, 4, 6, 1);
        send_frame(3, 8, 5, 1);
      end
      wait_verdicts();
      settle();
      check_everything();

      // six narrow frames each, back to back
      $display("case: narrow frames");
      set_limits(1, 'h3FF, 0, 'hFFFFFF, 'hFFFFFF, 0, 3500);
      command(make_command(4'hF, 0, 1, 2, 3, 6));
      for (int f = 0; f < 6; f++) begin
        send_frame(0, 12, 8);
        send_frame(1, 20, 8, 1);
        send_frame(2, 36, 4, 1);
        send_frame(3, 16, 2);
      end
      wait_verdicts();
      settle();
      check_everything();
    endtask

    // Line with failing pixels at the given pairs: kind 1 the even pixel, 2 the odd one, 3 both
    function pixel_queue_t failing_line(int width, int positions[$], int kinds[$], int hot, int dead);
      pixel_queue_t pixels;
      for (int i = 0; i < width; i++) pixels.push_back(10'(rng.range(dead + 1, hot - 1)));
      foreach (positions[j]) begin
        for (int side = 0; side < 2; side++) begin
          if (!kinds[j][side]) continue;
          pixels[2 * positions[j] + side] = (rng.range(0, 1) == 0) ? 10'(rng.range(hot, 1023)) : 10'(rng.range(0, dead));
        end
      end
      return pixels;
    endfunction

    // Line of eight-column groups with the given numbers of failing columns, low or high
    function pixel_queue_t failing_groups(int counts[$], int low, int high);
      pixel_queue_t pixels;
      int order[8];
      foreach (counts[g]) begin
        for (int c = 0; c < 8; c++) order[c] = c;
        for (int c = 7; c > 0; c--) begin
          int other;
          int held;
          other = rng.range(0, c);
          held = order[c];
          order[c] = order[other];
          order[other] = held;
        end
        for (int c = 0; c < 8; c++) pixels.push_back(10'(rng.range(low + 20, high - 20)));
        for (int k = 0; k < counts[g]; k++)
          pixels[8 * g + order[k]] = (rng.range(0, 1) == 0) ? 10'(rng.range(60, low - 1)) : 10'(rng.range(high + 1, 1000));
      end
      return pixels;
    endfunction

    // Fail log entries on every lane: pairs with two failing pixels after an even and an odd
    // number of entries, then column groups with every count of failing columns
    task test_fail_log();
      pixel_queue_t pixels;
      int positions[$];
      int kinds[$];
      int counts[$];
      int pattern[$];
      for (int variant = 0; variant < 5; variant++) begin
        $display("case: fail log, variant %0d", variant);
        for (int n = 0; n < LANES; n++) begin
          case (variant)
            0, 1: set_limits(n, 900, 100, 'hFFFFFF, 'hFFFFFF, 0, 'hFFFFFF);
            2, 3: set_limits(n, 'h3FF, 0, 'hFFFFFF, 'hFFFFFF, 400, 700);
            default: set_limits(n, 300 + 40 * n, 450 + 40 * n, rng.range(0, 200), rng.range(0, 200), 0, 'hFFFFFF);
          endcase
        end
        one_frame_step();
        for (int s = 0; s < SITES; s++) begin
          send_short(s, DT_FRAME_START);
          case (variant)
            0, 1: begin
              positions = '{2, 9, 15, 21, 28};
              foreach (positions[j]) positions[j] += s % 2;
              kinds = '{3, 3, 3, 3, 3};
              if (variant == 1) kinds[0] = 1 + s % 2;
              pixels = failing_line(64, positions, kinds, 900, 100);
              send_pixels(s, pixels);
              send_line(s, 64, 1);
            end
            2, 3: begin
              pattern = (variant == 2) ? '{2, 3, 6, 7, 8, 1, 4, 5} : '{5, 4, 1, 8, 7, 6, 3, 2};
              counts.delete();
              for (int g = 0; g < 8; g++) counts.push_back(pattern[(g + s) % 8]);
              pixels = failing_groups(counts, 400, 700);
              send_pixels(s, pixels);
            end
            default: begin
              send_line(s, 64);
              send_line(s, 64);
            end
          endcase
          send_short(s, DT_FRAME_END);
        end
        wait_verdicts();
        for (int n = 0; n < LANES; n++) check_lane(n);
      end
    endtask

    // Register decode, limits and reads around a step
    task test_registers();
      bit [31:0] value;
      bit [31:0] previous_hot;
      bit [31:0] previous_pixels;
      bit [31:0] hot_reads[$];
      bit [31:0] pixel_reads[$];
      bit [15:0] unused[$];
      bit [15:0] read_only[$];

      // reset values
      check_everything();

      // unused addresses read 0 and ignore writes, and the limits keep their values
      for (int n = 0; n < LANES; n++) random_full_limits(n);
      unused = '{16'h0005, 16'h000F, 16'h0030, 16'h0FFF, 16'h5000, 16'h8123, 16'hF000};
      for (int n = 0; n < LANES; n++) begin
        unused.push_back(lane_address(n, 'h006));
        unused.push_back(lane_address(n, 'h007));
        unused.push_back(lane_address(n, 'h00E));
        unused.push_back(lane_address(n, 'h00F));
        unused.push_back(lane_address(n, 'h017));
        unused.push_back(lane_address(n, 'h01F));
        unused.push_back(lane_address(n, 'h030));
        unused.push_back(lane_address(n, HISTOGRAM + HIST_BINS));
        unused.push_back(lane_address(n, HISTOGRAM + 63));
        unused.push_back(lane_address(n, 'h7FF));
      end
      foreach (unused[i]) begin
        write_register(unused[i], rng.next());
        check_register(unused[i]);
      end
      for (int n = 0; n < LANES; n++) begin
        for (int k = 0; k <= COLUMN_MAX; k++) check_register(lane_address(n, k));
        write_then_read(n);
      end

      // read-only registers ignore writes
      read_only = '{16'h0000, 16'h0001, 16'h0003, 16'h0004};
      for (int n = 0; n < LANES; n++) begin
        read_only.push_back(lane_address(n, ACTIVE_BASE));
        read_only.push_back(lane_address(n, ACTIVE_BASE + 5));
        read_only.push_back(lane_address(n, STATUS));
        read_only.push_back(lane_address(n, HOT_COUNT));
        read_only.push_back(lane_address(n, FRAME_SIZE));
        read_only.push_back(lane_address(n, FAIL_ENTRY));
        read_only.push_back(lane_address(n, HISTOGRAM));
        read_only.push_back(lane_address(n, COLUMN_SUM + 5));
      end
      foreach (read_only[i]) begin
        write_register(read_only[i], 32'hFFFF_FFFF);
        check_register(read_only[i]);
      end

      // limit fields keep their own widths
      for (int n = 0; n < LANES; n++)
        for (int k = 0; k <= COLUMN_MAX; k++) begin
          write_register(lane_address(n, k), 32'hFFFF_FFFF);
          check_register(lane_address(n, k));
        end
      for (int n = 0; n < LANES; n++) default_limits(n);

      // a step with reads and shadow writes while it runs, on every lane
      $display("case: register traffic during a step");
      set_limits(0, 1000, 10, 40, 1000, 0, 'hFFFFFF);
      for (int n = 1; n < LANES; n++) set_limits(n, 990 - n, 8 + n, 'hFFFFFF, 500 + n, 0, 'hFFFFFF);
      command(make_command(4'hF, 0, 1, 2, 3, 3));
      for (int s = 0; s < SITES; s++)
        for (int f = 0; f < 3; f++) send_frame(s, 1024, 4, 0, 2, 0, 400);
      wait_cycles(1500);
      for (int n = 0; n < LANES; n++) set_limits(n, 900 - n, 30 + n, 5 + n, 7 + n, 100 + n, 200 + n);
      previous_hot = 0;
      previous_pixels = 0;
      while (model.lanes[0].state == LANE_ARMED || model.lanes[0].state == LANE_RUNNING) begin
        read_register(lane_address(0, HOT_COUNT), value);
        hot_reads.push_back(value);
        read_register(lane_address(0, PIXEL_COUNT), value);
        pixel_reads.push_back(value);
        read_register(lane_address(0, STATUS), value);
        if (value[1:0] == 2'd0 && model.lanes[0].state == LANE_RUNNING) fail("STATUS idle during a step");
        for (int n = 0; n < LANES; n++)
          for (int k = 0; k <= 5; k++) check_register(lane_address(n, ACTIVE_BASE + k));
        check_register(lane_address(0, HOT_THRESHOLD));
        write_then_read(0);
        wait_cycles(rng.range(50, 400));
      end
      wait_verdicts();
      foreach (hot_reads[i]) begin
        if (hot_reads[i] < previous_hot || hot_reads[i] > 32'(model.lanes[0].hot_count))
          fail($sformatf("HOT_COUNT read %0d out of order", hot_reads[i]));
        if (pixel_reads[i] < previous_pixels || pixel_reads[i] > 32'(model.lanes[0].pixel_count))
          fail($sformatf("PIXEL_COUNT read %0d out of order", pixel_reads[i]));
        previous_hot = hot_reads[i];
        previous_pixels = pixel_reads[i];
      end
      $display("%0d count reads during the step", hot_reads.size());
      for (int n = 0; n < LANES; n++) check_lane(n);

      // statistics held between the verdict and the next step
      $display("case: statistics held until the next step");
      set_limits(0, 1020, 3, 'hFFFFFF, 'hFFFFFF, 0, 'hFFFFFF);
      check_lane(0);
      command(make_command(4'b0001, 0, 1, 2, 3, 1));
      wait_cycles(40);
      check_lane(0);
      send_frame(0, 512, 3);
      wait_verdicts();
      settle();
      check_everything();

      test_fail_log();
      check_counter_writes();

      // counters cleared by writes
      $display("case: counters cleared by writes");
      for (int s = 0; s < SITES; s++) clear_site_counters(s);
      for (int n = 0; n < LANES; n++) write_register(lane_address(n, DRAINED_FRAMES), 32'd0);
      write_register(16'h0002, 32'hF);
      check_everything();
    endtask

    // Stream frames on a site while a flag stays set
    task stream(int site);
      while (streaming) begin
        if (slots[site].size() < 300) send_frame(site, 512, 6, 2, 2, 0, 2 + rng.range(0, 700));
        wait_cycles(20);
      end
    endtask

    function bit [15:0] random_command(int frames_max);
      bit [15:0] value;
      value = 16'(rng.next());
      value[3:0] = 4'(rng.range(0, frames_max - 1));
      if (value[7:4] == 0) value[7:4] = 4'(rng.range(1, 15));
      return value;
    endfunction

    task random_limits(int lane);
      set_limits(lane, rng.range(960, 1023), rng.range(0, 60), rng.range(0, 40), rng.range(0, 40), rng.range(0, 2000),
                 rng.range(2500, 'hFFFFFF));
    endtask

    // Step commands against unaligned streams
    task test_steps();
      int choice;
      int delay;
      int finish_cycle;
      int latency;
      bit [15:0] value;
      bit [15:0] second;

      streaming = 1'b1;
      fork
        stream(0);
        stream(1);
        stream(2);
        stream(3);
      join_none
      for (int i = 0; i < 16; i++) begin
        choice = rng.range(0, 4);
        random_limits(rng.range(0, 3));
        value = random_command(2);
        $display("case: step %0d, kind %0d", i, choice);
        case (choice)
          0: begin
            command(value);
            wait_verdicts(40000);
            for (int n = 0; n < LANES; n++) if (model.lanes[n].state == LANE_IDLE) check_lane(n);
          end
          1: begin
            command(value);
            wait_cycles(rng.range(0, 4000));
          end
          2: begin
            second = random_command(2);
            wait_command_window(value);
            wait_command_window(second);
            command_queue.push_back(value);
            command(second, 1'b0);
            wait_verdicts(40000);
          end
          3: begin
            command(value);
            while (model.expected_verdicts() == 0 && (lanes_busy() || model.pending_verdicts() > 0)) wait_cycles(1);
            wait_cycles(rng.range(0, 1200));
          end
          default: begin
            command(value);
            wait_cycles(rng.range(500, 6000));
            command(16'h0000);
            wait_cycles(40);
            for (int n = 0; n < LANES; n++) check_register(lane_address(n, STATUS));
          end
        endcase
      end
      streaming = 1'b0;
      wait_cycles(40);
      settle(3000);
      command(16'h0000);

      // a command racing the verdict, site 0 alone
      $display("case: command racing a verdict");
      for (int n = 0; n < LANES; n++) default_limits(n);
      latency = 0;
      for (int k = -3; k <= 3; k++) begin
        command(make_command(4'b0001, 0, 1, 2, 3, 1));
        send_frame(0, 512, 8);
        while (model.lanes[0].state != LANE_FINISHED) wait_cycles(1);
        finish_cycle = cycle;
        if (k == -3) begin
          wait_verdicts();
          latency = verdict_cycle[0] - finish_cycle;
          $display("verdict %0d cycles after the frame end is seen", latency);
        end else begin
          delay = latency + k - 1;
          if (delay > 0) wait_cycles(delay);
          command(make_command(4'b0001, 0, 1, 2, 3, 1), 1'b0);
          send_frame(0, 256, 2);
          wait_verdicts();
        end
      end
      settle();

      // a last step on every lane
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 256, 4);
      wait_verdicts();
      settle();
      check_everything();
    endtask

    // Request held over the core reset, then commands at the first three edges
    task core_reset_case(bit request_during_reset);
      bit [31:0] value;
      bit [15:0] first;
      bit [15:0] taken;
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 2048, 6, 0, 2, 0, 2 + 40 * s);
      wait_cycles(4000);
      $display("case: core reset, request %s", request_during_reset ? "held over the reset" : "at the first edge");
      assert_core_reset();
      command_queue.push_back(make_command(4'b0001, 3, 3, 3, 3, 2));
      wait_cycles(2);
      if (request_during_reset) fork
        read_register(16'h0000, value);
      join_none
      wait_cycles(20);
      command_queue.push_back(make_command(4'b0010, 2, 2, 2, 2, 2));
      wait_cycles(4);
      if (requests_done != requests_posted) $display("cycle %0d: request waiting over the reset", cycle);
      release_core_reset();
      first = make_command(4'b0100, 1, 1, 1, 1, 3);
      taken = make_command(4'hF, 0, 1, 2, 3, 1);
      command_queue.push_back(first);
      command_queue.push_back(first);
      command_queue.push_back(taken);
      if (!request_during_reset) fork
        read_register(16'h0000, value);
      join_none
      wait_cycles(10);
      if (requests_done != requests_posted) fail("register request lost over the reset");
      check_register(16'h0003);
      for (int s = 0; s < SITES; s++) send_frame(s, 256, 4, 0, 2, 0, 30);
      wait_verdicts();
      settle();
      check_everything();
    endtask

    // Core reset while lane 0 reads its banks in the column check, then a step checked in full
    task core_reset_in_check();
      bit [31:0] status;
      $display("case: core reset in a column check");
      settle(200);
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 2048, 2, 0, 2, 0, 2 + 20 * s);
      do read_register(lane_address(0, STATUS), status); while (status[1:0] != 2'd3);
      $display("cycle %0d: lane 0 checking, core reset", cycle);
      assert_core_reset();
      wait_cycles(6);
      release_core_reset();
      wait_cycles(10);
      for (int n = 0; n < LANES; n++) check_register(lane_address(n, STATUS));
      command(make_command(4'hF, 0, 1, 2, 3, 2));
      for (int s = 0; s < SITES; s++)
        for (int f = 0; f < 2; f++) send_frame(s, 1024 - 8 * s, 3, 1);
      wait_verdicts();
      settle();
      check_everything();
    endtask

    // Every site sends a dark frame, whose payload words are all zero and so read as good frame
    // start headers, and one reset is pulsed in the payload of its third line. A command follows
    // at the first edge that takes it, and its step must begin at the next real frame start.
    task dark_line_reset(bit receive);
      pixel_queue_t dark;
      int line_id[SITES];
      bit started;
      if (receive) $display("case: receive reset in the payload of a dark line");
      else $display("case: core reset in the payload of a dark line");
      settle(200);
      for (int i = 0; i < 2048; i++) dark.push_back(10'd0);
      for (int s = 0; s < SITES; s++) begin
        send_short(s, DT_FRAME_START, 2 + 40 * s);
        for (int l = 0; l < 6; l++) begin
          if (l == 2) line_id[s] = next_burst;
          // a long gap before line 4 lets the receive side align on a line of the cut frame
          send_pixels(s, dark, (l == 4) ? 30 : 2);
        end
        send_short(s, DT_FRAME_END);
      end

      // wait until every site is in the payload of its third line
      do begin
        wait_cycles(1);
        started = 1'b1;
        for (int s = 0; s < SITES; s++)
          if (bursts.exists(line_id[s]) && !bursts[line_id[s]].started) started = 1'b0;
      end while (!started);
      wait_cycles(60);

      if (receive) assert_rx_reset();
      else assert_core_reset();
      wait_cycles(20);
      for (int s = 0; s < SITES; s++)
        if (!bursts.exists(line_id[s])) fail($sformatf("site %0d line ended before the reset was released", s));
      if (receive) begin
        release_rx_reset();
        command_queue.push_back(make_command(4'hF, 0, 1, 2, 3, 1));
      end else begin
        release_core_reset();
        command_queue.push_back(make_command(4'hF, 3, 2, 1, 0, 2));
        command_queue.push_back(make_command(4'b0101, 1, 1, 1, 1, 4));
        command_queue.push_back(make_command(4'hF, 0, 1, 2, 3, 1));
      end
      wait_cycles(4);
      for (int s = 0; s < SITES; s++)
        if (!bursts.exists(line_id[s])) fail($sformatf("site %0d line ended before the command", s));
      check_register(16'h0003);

      // the next whole frame is the step's frame
      for (int s = 0; s < SITES; s++) send_frame(s, 256, 4, 1, 2, 0, 40);
      wait_verdicts();
      settle();
      if (receive) for (int s = 0; s < SITES; s++) clear_site_counters(s);
      check_everything();
    endtask

    // Each reset alone in mid-traffic
    task test_resets();
      bit [31:0] value;
      core_reset_case(1'b1);
      core_reset_case(1'b0);

      // receive reset: the open frames close with an error
      $display("case: receive reset");
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 2048, 6, 0, 2, 0, 2 + 40 * s);
      wait_cycles(4000);
      assert_rx_reset();
      wait_verdicts(4000);
      wait_cycles(100);
      release_rx_reset();
      fork
        read_register(16'h0000, value);
      join_none
      command_queue.push_back(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 256, 4, 0, 2, 0, 40);
      wait_cycles(10);
      if (requests_done != requests_posted) fail("register request after the receive reset not acknowledged");
      wait_verdicts();
      settle();
      for (int s = 0; s < SITES; s++) clear_site_counters(s);
      check_everything();

      core_reset_in_check();
      dark_line_reset(1'b0);
      dark_line_reset(1'b1);
    endtask

    // Lane n takes every fourth histogram bin from bin n, and fills its pairs from a middle bin
    // that is neither in its share nor hot or dead
    function int stress_filler(int lane);
      return HIST_BINS / 2 + (lane + 1) % LANES;
    endfunction

    function int stress_top_bin(int lane);
      return lane + LANES * ((HIST_BINS - 1 - lane) / LANES);
    endfunction

    // One round of a lane's share: each bin is brought to 5 below the round's multiple of 4,096
    // and stepped across the wrap of its low half by 0, 1 or 2 pixels a pair. Over four rounds
    // every bin meets all four patterns, which set the near and full flags in each way, hold
    // them over idle pairs and wrap from 4,094 by 2, from 4,095 by 1 and from 4,095 by 2.
    function void stress_round(int lane, int round, ref int counts[HIST_BINS], ref pixel_queue_t pixels);
      int steps[$];
      int filler;
      int target;
      int ones;
      filler = stress_filler(lane);
      for (int b = lane; b < HIST_BINS; b += LANES) begin
        target = round * 4096 - 5;
        while (counts[b] + 2 <= target) add_pair(pixels, counts, b, b);
        if (counts[b] < target) add_pair(pixels, counts, filler, b);
        case ((b / LANES + round) % 4)
          0: steps = '{1, 0, 2, 0, 2};
          1: steps = '{2, 0, 2, 0, 1};
          2: steps = '{1, 1, 1, 1, 2};
          default: steps = '{2, 1, 0, 1, 0, 2};
        endcase
        ones = 0;
        foreach (steps[i]) begin
          case (steps[i])
            0: add_pair(pixels, counts, filler, filler);
            1: begin
              if (ones % 2 == 0) add_pair(pixels, counts, b, filler);
              else add_pair(pixels, counts, filler, b);
              ones++;
            end
            default: add_pair(pixels, counts, b, b);
          endcase
        end
      end
    endfunction

    // Four frames on every site, one round each, with lane n on site n. The dead threshold
    // takes in bin n alone and the hot threshold the lane's top bin alone, so the hot and dead
    // counts step across their wraps as those bins do. Lane 3 counts every pixel as dead instead,
    // which takes its fail count to saturation. The limits sit at or one below the counts.
    task stress_wraps();
      localparam int ROUNDS = 4;
      localparam int WIDTH = 2048;
      pixel_queue_t frames[LANES][ROUNDS];
      pixel_queue_t line;
      int counts[HIST_BINS];
      int hot_threshold;
      int dead_threshold;
      int hot;
      int dead;
      int lines;
      int filler;

      $display("case: histogram, hot and dead counts across four wraps on every lane");
      for (int n = 0; n < LANES; n++) begin
        foreach (counts[b]) counts[b] = 0;
        filler = stress_filler(n);
        for (int r = 0; r < ROUNDS; r++) begin
          stress_round(n, r + 1, counts, frames[n][r]);
          while (frames[n][r].size() % WIDTH != 0) add_pair(frames[n][r], counts, filler, filler);
        end
        hot_threshold = (stress_top_bin(n) * 1024 + HIST_BINS - 1) / HIST_BINS;
        dead_threshold = (n == LANES - 1) ? 1023 : ((n + 1) * 1024 + HIST_BINS - 1) / HIST_BINS - 1;
        hot = 0;
        dead = 0;
        lines = 0;
        for (int r = 0; r < ROUNDS; r++) begin
          lines += frames[n][r].size() / WIDTH;
          foreach (frames[n][r][i]) begin
            if (int'(frames[n][r][i]) >= hot_threshold) hot++;
            if (int'(frames[n][r][i]) <= dead_threshold) dead++;
          end
        end
        $display("lane %0d: %0d lines, hot at %0d gives %0d, dead at %0d gives %0d", n, lines, hot_threshold, hot,
                 dead_threshold, dead);
        set_limits(n, hot_threshold, dead_threshold, hot - n % 2, dead - n / 2, 0, 'hFFFFFF);
      end

      // the lanes, not the sites, set the pace
      rx_period = core_period * 1.7;
      command(make_command(4'hF, 0, 1, 2, 3, ROUNDS));
      for (int s = 0; s < SITES; s++)
        for (int r = 0; r < ROUNDS; r++) begin
          send_short(s, DT_FRAME_START);
          for (int start = 0; start < frames[s][r].size(); start += WIDTH) begin
            line = frames[s][r][start : start + WIDTH - 1];
            send_pixels(s, line);
          end
          send_short(s, DT_FRAME_END);
        end
      wait_verdicts(150000);
      settle();
      rx_period = core_period * 15.037 / 7.518;
      check_everything();
    endtask

    // A core reset while every lane holds counts past 4,096 returns them all to 0
    task stress_reset();
      $display("case: core reset with every count past 4,096");
      assert_core_reset();
      wait_cycles(5);
      release_core_reset();
      wait_cycles(10);
      check_everything();
    endtask

    // Every lane is rearmed while it checks a frame whose columns all fail, and its fail count
    // must stop with the check
    task stress_abort();
      bit [31:0] status;
      bit [31:0] first[LANES];
      bit [31:0] second;
      $display("case: command during the column check on every lane");
      for (int n = 0; n < LANES; n++) set_limits(n, 'h3FF, 0, 'hFFFFFF, 'hFFFFFF, 'hFFFFFF, 'hFFFFFF);
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, MAX_COLUMNS, 2, 1);
      for (int n = 0; n < LANES; n++) default_limits(n);
      do read_register(lane_address(0, STATUS), status); while (status[1:0] != 2'd3);
      wait_cycles(40);
      command(make_command(4'hF, 0, 1, 2, 3, 1), 1'b0);
      wait_cycles(8);
      for (int n = 0; n < LANES; n++) read_register(lane_address(n, FAIL_COUNT), first[n]);
      $display("cycle %0d: lane 0 stopped at %0d failing columns", cycle, first[0]);
      if (first[0] == 0 || first[0] >= MAX_COLUMNS) fail($sformatf("lane 0 not stopped in its check (%0d)", first[0]));
      wait_cycles(MAX_COLUMNS / 8 + 64);
      for (int n = 0; n < LANES; n++) begin
        read_register(lane_address(n, FAIL_COUNT), second);
        if (second != first[n]) fail($sformatf("lane %0d fail count %0d after the command, %0d later", n, first[n], second));
        check_register(lane_address(n, STATUS));
      end

      // the rearmed step takes the next frames
      for (int s = 0; s < SITES; s++) send_frame(s, 256, 3);
      wait_verdicts();
      settle();
      check_everything();
    endtask

    // Lane counters across their wraps and into saturation, a reset and an abort, on every lane
    task test_lane_stress();
      stress_wraps();
      stress_reset();
      stress_abort();
    endtask

    function new(virtual concentrator_if bench_if);
      vif = bench_if;
      model = new();
      rng = new(32'h0C0F_FEE5);
    endfunction

    // Core cycle: deliveries, outputs, register port, commands
    function void core_cycle();
      cycle++;
      if (cycle > watchdog_cycles) begin
        $display("ERROR cycle %0d: watchdog", cycle);
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
      deliver_due();
      watch_outputs();
      drive_register_port();
      drive_command_port();
    endfunction

    function void receive_cycle();
      rx_cycle++;
      for (int s = 0; s < SITES; s++) drive_site(s);
    endfunction
  endclass

endpackage
