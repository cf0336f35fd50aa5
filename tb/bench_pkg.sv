// Testbench sequences and checks
package bench_pkg;
  import okanagan_pkg::*;
  import csi2_pkg::*;
  import okanagan_model_pkg::*;

  localparam int FS_WINDOW = 1100;
  localparam int DELIVERY_DELAY = 8;
  localparam int MAX_ERRORS = 20;

  // Accesses in the first cycle after a reset
  localparam int ACCESS_ID = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_WRITE = 2;
  localparam int AT_E3 = -2;
  localparam int ANY_EDGE = -1;

  // SITE_BINS requests raced against a bin word: a read and a write taken at the word's edge, a
  // write taken at the next edge, a write of 0 at either edge, and a read at the word's edge whose
  // sites a write taken three edges later clears. Every fourth word gets none.
  localparam int RACE_READ = 0;
  localparam int RACE_WRITE = 1;
  localparam int RACE_WRITE_NEXT = 2;
  localparam int RACE_WRITE_ZERO = 3;
  localparam int RACE_READ_CLEAR = 4;
  localparam int RACES = 5;
  localparam int RACE_SKIP = 4;

  // One packet as sent on a site's four lanes
  class Burst;
    int id;
    int site;
    byte_queue_t bytes;
    bit frame_start;
    int late_offset;
    int late_cycle;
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
    int site_words[SITES];
    int site_word_code[SITES];
    bit [15:0] timed_commands[int];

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
    int request_edge[$];
    int current_edge;

    // SITE_BINS checks: one read after each bin word, taken when the port has nothing else to do,
    // and requests raced against the words
    bit [15:0] word_at[int];
    int site_bins_reads_due;
    int site_bins_ready_cycle;
    bit current_internal;
    bit current_monitor;
    int race_turn;
    int race_cycle;
    bit race_write;
    bit [31:0] race_data;
    bit race_clear_due;
    bit [31:0] race_clear_data;
    bit hold_races;
    int site_bins_checks;
    int race_hits[RACES];
    int site_bins_read_edge;
    bit [15:0] site_bins_read_fields;
    bit [15:0] cleared_read_fields;

    // A race that a case plans for the next bin word, whatever hold_races says
    int race_plan;
    int race_plan_edge;
    bit [31:0] race_plan_data;
    int site_bins_cases;

    // Receive side state
    int rx_cycle;
    bit [35:0] slots[SITES][$];
    int slot_start[SITES][$];
    int slot_end[SITES][$];
    longint slot_base[SITES];
    longint lane_free[SITES][4];
    Burst bursts[int];
    int next_burst;
    bit accepting[SITES];
    int idle_count[SITES];
    bit busy_before[SITES];
    int rx_zero;
    int core_rx_zero;
    Burst parked[$];
    int last_fs_cycle[SITES];
    int last_arrival_cycle;
    int first_burst_cycle[SITES];
    longint pixels_sent[SITES];
    Burst delivery[$];
    int delivery_due[$];
    bit hold_delivery;
    int full_check_lane;
    bit streaming;

    // Falling edge times of both clocks, from which the core edge of a planned arrival follows
    real core_fall_time;
    real core_fall_period;
    real rx_fall_time;
    real rx_fall_period;
    bit arrival_watch[int];
    int arrival_edge[int];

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

    // Runs whose bin words must meet each SITE_BINS race at least once. The workload run's four words
    // leave room for three races, so it needs the first three kinds alone.
    function bit races_expected(int kind);
      case (test_name)
        "multicast", "link_errors", "skew", "overflow", "sizes", "registers", "steps", "resets": return 1'b1;
        "workload": return kind <= RACE_WRITE_NEXT;
        default: return 1'b0;
      endcase
    endfunction

    task finish_run();
      int waited;
      if (model.expected_verdicts() != 0) fail($sformatf("%0d verdicts never arrived", model.expected_verdicts()));
      if (timed_commands.size() != 0) fail($sformatf("%0d timed commands never sent", timed_commands.size()));
      waited = 0;
      while ((site_bins_reads_due > 0 || reg_state == REG_WAIT || race_cycle >= 0) && waited < 1000) begin
        @(negedge vif.core_clk);
        waited++;
      end
      if (waited >= 1000) fail("SITE_BINS reads still due at the end of the run");
      $display("SITE_BINS: %0d bin words, %0d checked reads; at a word's edge %0d reads and %0d writes, at the next edge %0d writes",
               bins_seen, site_bins_checks, race_hits[RACE_READ], race_hits[RACE_WRITE], race_hits[RACE_WRITE_NEXT]);
      $display("SITE_BINS: %0d writes of 0 at a word's edge or the next, %0d clears of a read's sites three edges after it, %0d mask cases",
               race_hits[RACE_WRITE_ZERO], race_hits[RACE_READ_CLEAR], site_bins_cases);
      if (races_expected(RACE_READ) && race_hits[RACE_READ] == 0) fail("no read of SITE_BINS taken at the edge of a bin word");
      if (races_expected(RACE_WRITE) && race_hits[RACE_WRITE] == 0) fail("no write of SITE_BINS taken at the edge of a bin word");
      if (races_expected(RACE_WRITE_NEXT) && race_hits[RACE_WRITE_NEXT] == 0)
        fail("no write of SITE_BINS taken at the edge after a bin word");
      if (races_expected(RACE_WRITE_ZERO) && race_hits[RACE_WRITE_ZERO] == 0) fail("no write of 0 to SITE_BINS at a bin word");
      if (races_expected(RACE_READ_CLEAR) && race_hits[RACE_READ_CLEAR] == 0)
        fail("no clear of a read's sites after a read at the edge of a bin word");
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
      int oldest;
      if (vif.core_rst_n !== 1'b1 || cycle < core_accept_cycle) begin
        if (vif.seq_bin_valid === 1'b1) fail("seq_bin_valid during reset");
        return;
      end
      if (vif.seq_bin_valid !== 1'b0 && vif.seq_bin_valid !== 1'b1) fail("seq_bin_valid unknown");
      if (vif.reg_ack !== 1'b0 && vif.reg_ack !== 1'b1) fail("reg_ack unknown");
      if (vif.seq_bin_valid === 1'b0 && vif.seq_bin !== 16'd0) fail($sformatf("seq_bin %04h without seq_bin_valid", vif.seq_bin));
      if (vif.seq_bin_valid === 1'b1) begin
        bins_seen++;
        word_at[cycle] = vif.seq_bin;
        while (word_at.first(oldest) && oldest < cycle - 16) word_at.delete(oldest);
        model.site_bins_word(cycle, vif.seq_bin);
        site_bins_reads_due++;
        site_bins_ready_cycle = cycle + 1;
        start_race();
        for (int s = 0; s < SITES; s++) begin
          if (vif.seq_bin[4 * s +: 4] == 0) continue;
          verdict_cycle[s] = cycle;
          site_words[s]++;
          site_word_code[s] = int'(vif.seq_bin[4 * s +: 4]);
        end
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
      string access;
      int latency;
      int start;
      start = (reg_start > core_accept_cycle) ? reg_start : core_accept_cycle;
      latency = cycle - start;
      if (latency > ack_limit(vif.reg_addr)) fail($sformatf("reg_ack for %04h after %0d cycles", vif.reg_addr, latency));

      // a top register answers two cycles after the request is taken, which is E3 after a core reset
      if ((vif.reg_addr[15:12] == 4'd0 || vif.reg_addr[15:12] > 4'(LANES)) && latency != 2) begin
        if (reg_start <= core_accept_cycle)
          fail($sformatf("reg_ack for %04h at E%0d after the core reset, expected E5", vif.reg_addr,
                         cycle - core_accept_cycle + 3));
        else
          fail($sformatf("reg_ack for %04h %0d cycles after the request, expected 2", vif.reg_addr, latency));
      end
      if (current_edge != ANY_EDGE) begin
        access = vif.reg_write ? "write" : "read";
        if (current_edge == AT_E3 && (reg_start > core_accept_cycle || start != core_accept_cycle))
          fail($sformatf("%s %04h taken at edge %0d, expected E3 at %0d", access, vif.reg_addr, start, core_accept_cycle));
        else if (current_edge >= 0 && start != current_edge)
          fail($sformatf("%s %04h taken at edge %0d, expected the first edge after the reset at %0d", access,
                         vif.reg_addr, start, current_edge));
        else
          $display("cycle %0d: %s %04h taken at edge %0d, the first after the reset", cycle, access, vif.reg_addr, start);
      end
      if (vif.reg_addr == SITE_BINS) count_race(start, vif.reg_write, vif.reg_wdata);
      if (current_internal && race_clear_due) begin
        race_clear_due = 1'b0;
        race_cycle = cycle + 1;
        race_write = 1'b1;
        race_data = race_clear_data;
      end
      if (!current_internal) replies[requests_done + 1] = vif.reg_rdata;
      if (vif.reg_write) begin
        model.write(vif.reg_addr, vif.reg_wdata, start);
        if (vif.reg_rdata !== 32'd0) fail($sformatf("write to %04h acknowledged with data %08h", vif.reg_addr, vif.reg_rdata));
      end else if (current_check) begin
        if (vif.reg_addr == SITE_BINS) site_bins_checks++;
        mask = model.predict(vif.reg_addr, expected, start);
        mask = mask & stable_mask(vif.reg_addr);
        // a column sum that no frame has written is undefined and may read as unknown
        undefined_sum = vif.reg_addr[15:12] != 0 && vif.reg_addr[15:12] <= 4'(LANES) && vif.reg_addr[11] && mask == 0;
        if (((vif.reg_rdata ^ expected) & mask) != 0 || ($isunknown(vif.reg_rdata) && !undefined_sum))
          fail($sformatf("read %04h: %08h, expected %08h (mask %08h)", vif.reg_addr, vif.reg_rdata, expected, mask));
      end
      if (!current_internal) requests_done++;
    endfunction

    // Sites with a code other than 0 in a word or fields
    function bit [3:0] site_mask(bit [15:0] fields);
      bit [3:0] sites;
      for (int s = 0; s < SITES; s++) sites[s] = fields[4 * s +: 4] != 0;
      return sites;
    endfunction

    function bit [3:0] lowest_site(bit [3:0] sites);
      return sites & -sites;
    endfunction

    // Count a SITE_BINS request that meets a bin word where the outcome tells the cases apart: a
    // read at the word's edge before a word that changes the fields; a write at that edge whose mask
    // takes in a site of the word and a field to clear beside it; a write at the next edge whose mask
    // takes in a site of the word; a write of 0 at either edge with a field or code to keep; and a
    // write three edges after a read at a word's edge, whose mask takes in a site that the read
    // returned and leaves out a site of the word
    function void count_race(int taken, bit write, bit [31:0] data);
      bit [15:0] fields;
      bit [15:0] word;
      bit [3:0] coded;
      bit [3:0] filled;
      bit [3:0] mask;
      mask = data[3:0];
      fields = model.site_bins_after(taken);
      if (word_at.exists(taken)) begin
        word = word_at[taken];
        coded = site_mask(word);
        filled = site_mask(fields);
        if (!write && model.site_bins_update(fields, {4'b0, word}) != fields) begin
          race_hits[RACE_READ]++;
          $display("cycle %0d: SITE_BINS read at the edge of bin word %04h, fields %04h", cycle, word, fields);
        end
        if (write && (mask & coded) != 0 && (mask & filled & ~coded) != 0) begin
          race_hits[RACE_WRITE]++;
          $display("cycle %0d: SITE_BINS write %08h at the edge of bin word %04h, fields %04h", cycle, data, word, fields);
        end
        if (write && mask == 0 && (fields | word) != 0) begin
          race_hits[RACE_WRITE_ZERO]++;
          $display("cycle %0d: SITE_BINS write %08h at the edge of bin word %04h, fields %04h", cycle, data, word, fields);
        end
      end
      if (write && word_at.exists(taken - 1)) begin
        word = word_at[taken - 1];
        if ((mask & site_mask(word)) != 0) begin
          race_hits[RACE_WRITE_NEXT]++;
          $display("cycle %0d: SITE_BINS write %08h at the edge after bin word %04h", cycle, data, word);
        end
        if (mask == 0) begin
          race_hits[RACE_WRITE_ZERO]++;
          $display("cycle %0d: SITE_BINS write %08h at the edge after bin word %04h", cycle, data, word);
        end
      end
      if (write && site_bins_read_edge == taken - 3 && word_at.exists(taken - 3)) begin
        word = word_at[taken - 3];
        if ((mask & site_mask(site_bins_read_fields)) != 0 && (site_mask(word) & ~mask) != 0) begin
          race_hits[RACE_READ_CLEAR]++;
          cleared_read_fields = site_bins_read_fields;
          $display("cycle %0d: SITE_BINS write %08h three edges after a read of %04h at the edge of bin word %04h", cycle,
                   data, site_bins_read_fields, word);
        end
      end
      if (!write) begin
        site_bins_read_edge = taken;
        site_bins_read_fields = fields;
      end
    endfunction

    // Race a SITE_BINS request against a bin word seen in this cycle, when the port is free and
    // nothing waits for it. Of the races whose outcome this word can tell apart, the one met least
    // often is taken, unless a case has planned one. Masks and bits 31:4 vary with the cycle.
    function void start_race();
      bit [15:0] fields;
      bit [15:0] word;
      bit [3:0] coded;
      bit [3:0] filled;
      bit [3:0] spare;
      bit [27:0] high;
      bit useful[RACES];
      int kind;
      int edge_offset;
      if (reg_state == REG_WAIT || race_cycle >= 0 || request_address.size() > 0) return;
      word = vif.seq_bin;
      fields = model.site_bins_after(cycle);
      coded = site_mask(word);
      filled = site_mask(fields);
      spare = 4'(cycle >> 3);
      high = {16'(cycle), 12'(~cycle)};
      if (race_plan >= 0) begin
        kind = race_plan;
        edge_offset = race_plan_edge;
        race_data = race_plan_data;
        race_plan = -1;
      end else begin
        if (hold_races) return;
        race_turn++;
        if (race_turn % RACE_SKIP == 0) return;
        useful[RACE_READ] = model.site_bins_update(fields, {4'b0, word}) != fields;
        useful[RACE_WRITE] = (filled & ~coded) != 0;
        useful[RACE_WRITE_NEXT] = 1'b1;
        useful[RACE_WRITE_ZERO] = 1'b1;
        useful[RACE_READ_CLEAR] = filled != 0 && (coded & ~filled) != 0;
        kind = RACE_WRITE_NEXT;
        for (int k = 0; k < RACES; k++) if (useful[k] && race_hits[k] < race_hits[kind]) kind = k;
        edge_offset = 0;
        case (kind)
          RACE_WRITE: race_data = {high, coded | (filled & spare) | lowest_site(filled & ~coded)};
          RACE_WRITE_NEXT: begin
            race_data = {high, lowest_site(coded) | spare};
            edge_offset = 1;
          end
          RACE_WRITE_ZERO: begin
            race_data = {high, 4'b0};
            edge_offset = race_hits[RACE_WRITE_ZERO] % 2;
          end
          RACE_READ_CLEAR: race_data = {high, filled};
          default: race_data = '0;
        endcase
      end
      race_cycle = cycle + edge_offset;
      race_write = kind != RACE_READ && kind != RACE_READ_CLEAR;
      race_clear_due = kind == RACE_READ_CLEAR;
      race_clear_data = race_data;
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
      if (race_cycle == cycle) begin
        drive_internal(race_write, race_write ? race_data : 32'd0);
        race_cycle = -1;
        current_monitor = 1'b0;
      end else if (request_address.size() > 0) begin
        vif.reg_req = 1'b1;
        vif.reg_write = request_write.pop_front();
        vif.reg_addr = request_address.pop_front();
        vif.reg_wdata = request_data.pop_front();
        current_check = request_check.pop_front();
        current_edge = request_edge.pop_front();
        current_internal = 1'b0;
        reg_start = cycle;
        reg_state = REG_WAIT;
      end else if (site_bins_reads_due > 0 && cycle >= site_bins_ready_cycle && cycle >= core_accept_cycle
                   && vif.core_rst_n === 1'b1 && race_cycle < 0) begin
        drive_internal(1'b0, 32'd0);
        site_bins_reads_due--;
        current_monitor = 1'b1;
      end else begin
        vif.reg_req = 1'b0;
        vif.reg_addr = 16'(rng.next());
        vif.reg_wdata = rng.next();
        vif.reg_write = rng.next() % 2 == 0;
      end
    endfunction

    // A SITE_BINS request of the bench's own, which no task waits for
    function void drive_internal(bit write, bit [31:0] data);
      vif.reg_req = 1'b1;
      vif.reg_write = write;
      vif.reg_addr = SITE_BINS;
      vif.reg_wdata = data;
      current_check = !write;
      current_edge = ANY_EDGE;
      current_internal = 1'b1;
      reg_start = cycle;
      reg_state = REG_WAIT;
    endfunction

    function void drive_command_port();
      vif.seq_cmd_valid = 1'b0;
      vif.seq_cmd = 16'(rng.next());
      if (timed_commands.exists(cycle)) begin
        if (command_queue.size() > 0) fail($sformatf("queued command %04h meets a timed command", command_queue[0]));
        command_queue.push_front(timed_commands[cycle]);
        timed_commands.delete(cycle);
      end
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

      // receive reset: the de-skew logic leaves reset at R3 and takes bursts once its lanes have been
      // idle for eight cycles, its reset state counting as the first
      if (vif.rx_rst_n !== 1'b1 || rx_cycle - rx_zero < 3) begin
        accepting[s] = 1'b0;
        idle_count[s] = 0;
        busy_before[s] = 1'b0;
      end else begin
        if (!accepting[s]) begin
          if (busy_before[s]) idle_count[s] = 0;
          else if (idle_count[s] == 7) accepting[s] = 1'b1;
          else idle_count[s]++;
        end
        busy_before[s] = busy;
      end

      if (start_id >= 0) begin
        bursts[start_id].started = 1'b1;
        bursts[start_id].late_cycle = rx_cycle + bursts[start_id].late_offset;
        if (!accepting[s] || vif.rx_rst_n !== 1'b1) bursts[start_id].discard = 1'b1;
        if (bursts[start_id].overflow_here && vif.core_rst_n !== 1'b1) bursts[start_id].discard = 1'b1;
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
        if (arrival_watch.exists(end_id)) arrival_edge[end_id] = edge_at($realtime + rx_fall_period / 2.0);
        if (vif.rx_rst_n !== 1'b1 || burst.late_cycle < core_rx_zero) burst.discard = 1'b1;

        // core reset: the buffers take a burst whose last lane starts at R0 or later, which is known
        // only at the release
        if (!burst.discard && !burst.overflow_here) begin
          if (vif.core_rst_n !== 1'b1) parked.push_back(burst);
          else take_burst(burst);
        end
      end
    endfunction

    function void take_burst(Burst burst);
      delivery.push_back(burst);
      delivery_due.push_back(cycle + DELIVERY_DELAY);
      last_arrival_cycle = cycle;
      if (burst.frame_start) last_fs_cycle[burst.site] = cycle;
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
      longint latest;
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
      latest = start;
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
        if (start + skews[j] > latest) latest = start + skews[j];
        if (start + skews[j] + count - 1 > last) last = start + skews[j] + count - 1;
        lane_free[site][j] = start + skews[j] + count;
      end
      burst.late_offset = int'(latest - first);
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
    task register_access(bit write, bit [15:0] address, bit [31:0] data, bit check, output bit [31:0] result,
                         input int taken_at = ANY_EDGE);
      int target;
      if (write && address[15:12] != 0 && address[15:12] <= 4'(LANES) && address[11:0] <= COLUMN_MAX)
        while (cycle - last_command_cycle < 24) @(negedge vif.core_clk);
      requests_posted++;
      target = requests_posted;
      request_write.push_back(write);
      request_address.push_back(address);
      request_data.push_back(data);
      request_check.push_back(check);
      request_edge.push_back(taken_at);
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
      request_edge.push_back(ANY_EDGE);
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

    // A checked access that must be taken at an edge, AT_E3 for the first after a core reset
    task first_access(int kind, int taken_at);
      bit [31:0] ignored;
      case (kind)
        ACCESS_ID: register_access(1'b0, 16'h0000, '0, 1'b1, ignored, taken_at);
        ACCESS_READ: register_access(1'b0, SITE_BINS, '0, 1'b1, ignored, taken_at);
        default: register_access(1'b1, SITE_BINS, {16'(cycle), 12'(~cycle), 4'hF}, 1'b0, ignored, taken_at);
      endcase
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
      for (int k = 0; k <= 5; k++) check_register(16'(k));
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
      write_register(16'(6 + rng.range(0, 9)), rng.next());
      write_register(16'(16'h0030 + rng.range(0, 15)), rng.next());
      check_top();
    endtask

    task check_everything();
      check_top();
      for (int n = 0; n < LANES; n++) check_lane(n);
    endtask

    // Resets
    // Release the core reset within the rx_clk cycle after edge R0, from which the write side of
    // the buffers counts, and take the bursts that waited for it
    task release_core_reset();
      @(posedge vif.rx_clk);
      core_rx_zero = rx_cycle;
      @(posedge vif.core_clk);
      #(core_period / 4.0);
      vif.core_rst_n = 1'b1;
      core_accept_cycle = cycle + 3;
      foreach (parked[i]) if (parked[i].late_cycle >= core_rx_zero) take_burst(parked[i]);
      parked.delete();
    endtask

    task assert_core_reset();
      vif.core_rst_n = 1'b0;
      core_accept_cycle = 32'h7FFF_FFFF;

      // Withdraw a request of the bench's own, so that the test's request is the first after the
      // release. A withdrawn read is made again after the release.
      if (reg_state == REG_WAIT && current_internal) begin
        vif.reg_req = 1'b0;
        reg_state = REG_IDLE;
        if (current_monitor) site_bins_reads_due++;
      end
      race_cycle = -1;
      race_clear_due = 1'b0;
      $display("cycle %0d: core reset, SITE_BINS %04h", cycle, model.site_bins_after(cycle));
      model.core_reset();
      delivery.delete();
      delivery_due.delete();
      foreach (bursts[id]) if (bursts[id].started) bursts[id].discard = 1'b1;
      parked.delete();
    endtask

    task assert_rx_reset();
      @(negedge vif.rx_clk);
      vif.rx_rst_n = 1'b0;
      delivery.delete();
      delivery_due.delete();
      model.receive_reset();
      foreach (bursts[id]) if (bursts[id].started) bursts[id].discard = 1'b1;
    endtask

    task release_rx_reset();
      @(posedge vif.rx_clk);
      rx_zero = rx_cycle;
      #(rx_period / 4.0);
      vif.rx_rst_n = 1'b1;
    endtask

    // Probe bursts around a release: a short packet of an unused type with a corrected header, which
    // counts in SITE_CORRECTED and nowhere else. It starts on all four lanes at the next rx_clk edge.
    function void send_probe(int site);
      byte_queue_t packet;
      if (slots[site].size() > 0) fail($sformatf("site %0d busy at its reset probe", site));
      packet = short_packet(2'd0, 6'h08 + 6'(rng.range(0, 7)), 16'(rng.next()));
      flip_header_bits(packet, rng.range(0, 29));
      send_bytes(site, packet, 0);
    endfunction

    task wait_probe_sites(int first, int second);
      while (slots[first].size() > 0 || slots[second].size() > 0) @(posedge vif.rx_clk);
      repeat (3) @(posedge vif.rx_clk);
    endtask

    // Core reset: the buffers must discard the burst that starts at rx_clk edge R-1 and take the one
    // that starts at R0
    task release_core_reset_probed(int early_site, int site);
      wait_probe_sites(early_site, site);
      send_probe(early_site);
      @(posedge vif.rx_clk);
      send_probe(site);
      release_core_reset();
    endtask

    // Receive reset: the de-skew logic must discard the burst that starts at R9 and take the one that
    // starts at R10. An access of the given kind is presented in the first core cycle after the release.
    task release_rx_reset_probed(int early_site, int site, output int early_count, output int count, input int access);
      bit [31:0] value;
      int first_edge;
      read_register(16'('h010 + 8 * early_site + SITE_CORRECTED), value);
      early_count = int'(value);
      read_register(16'('h010 + 8 * site + SITE_CORRECTED), value);
      count = int'(value);
      wait_probe_sites(early_site, site);
      release_rx_reset();
      first_edge = cycle + 1;
      fork
        first_access(access, first_edge);
      join_none
      while (rx_cycle < rx_zero + 8) @(posedge vif.rx_clk);
      send_probe(early_site);
      @(posedge vif.rx_clk);
      send_probe(site);
    endtask

    task check_probe(int site, int count, bit taken, string edge_name);
      bit [31:0] value;
      string outcome;
      read_register(16'('h010 + 8 * site + SITE_CORRECTED), value);
      outcome = taken ? "not written" : "written";
      if (value != 32'(count + taken))
        fail($sformatf("site %0d: burst at rx_clk edge %s %s (SITE_CORRECTED %0d, was %0d)", site, edge_name,
                       outcome, value, count));
    endtask

    // A command sampled at E2 after a core reset would arm a lane that the command sampled at E3,
    // the first one taken, then aborts
    task check_first_command(bit [15:0] taken);
      bit [31:0] value;
      read_register(16'h0003, value);
      if (value[16:0] != {1'b1, taken})
        fail($sformatf("LAST_COMMAND %05h after the core reset, the command sampled at E3 was %04h", value[16:0], taken));
      for (int n = 0; n < LANES; n++) begin
        read_register(lane_address(n, STATUS), value);
        if (value[16]) fail($sformatf("lane %0d aborted after the core reset: a command sampled at E2 was taken", n));
      end
    endtask

    task start_up();
      bit [31:0] value;
      for (int s = 0; s < SITES; s++) begin
        slot_base[s] = 0;
        for (int j = 0; j < 4; j++) lane_free[s][j] = -100;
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
      release_rx_reset();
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
      check_register(SITE_BINS);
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

      // lanes of one site kept together whatever each held or served
      join_flight_case();
      join_check_case();
      shared_reads_case();
      narrow_stream_reads_case();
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

      // lines with a range error count in no other error counter
      wide_lines_case();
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

      // Race a read and a clear on a word of their own. The skewed steps' words can come a few
      // cycles apart, and then the port is still busy with the reads that follow each word.
      $display("case: read and clear of SITE_BINS after the skewed steps");
      hold_races = 1'b1;
      default_limits(0);
      default_limits(2);
      write_register(SITE_BINS, 32'h0000_000F);
      site_bins_race(RACE_READ, 0, 32'h0, 0, 0, 16'h0001, "read at the edge of a word from lane 0 on site 0");
      site_bins_race(RACE_READ_CLEAR, 0, 32'h0000_0001, 2, 2, 16'h0100,
                     "read at the edge of a word from lane 2 on site 2, and a write of 1 three edges later");
      hold_races = 1'b0;
      settle(200);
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
      int early_count;
      int count;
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
      // marker at each position of the four-entry read queue on every site. The probe burst that
      // site 1 takes at each release moves its markers by one entry in every round.
      for (int round = 0; round < 8; round++) begin
        $display("case: overflow marker moved by %0d words", round);
        assert_rx_reset();
        wait_cycles(20);
        release_rx_reset_probed(0, 1, early_count, count, round % 3);
        wait_cycles(40);
        check_probe(0, early_count, 1'b0, "R9 of the receive reset");
        check_probe(1, count, 1'b1, "R10 of the receive reset");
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
      unused = '{16'h0006, 16'h000F, 16'h0030, 16'h0FFF, 16'h5000, 16'h8123, 16'hF000};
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

      site_bins_step();
      site_bins_masks();
    endtask

    // Every lane on its own site with its own verdict code: pass, dead, hot and column low. Frames
    // of different heights give a bin word for each site, which the races meet. A second step with
    // the races held leaves every SITE_BINS field set, and writes to each address one bit away from
    // SITE_BINS must leave it alone. Lane limits are written back as they stand.
    task site_bins_step();
      bit [15:0] address;
      int lane;
      $display("case: SITE_BINS against a bin word for each site");
      default_limits(0);
      set_limits(1, 'h3FF, 100, 'hFFFFFF, 0, 0, 'hFFFFFF);
      set_limits(2, 900, 0, 0, 'hFFFFFF, 0, 'hFFFFFF);
      set_limits(3, 'h3FF, 0, 'hFFFFFF, 'hFFFFFF, 'hFFFFFF, 'hFFFFFF);
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 64, 2 + 2 * s);
      wait_verdicts();
      wait_requests();

      $display("case: writes one address bit away from SITE_BINS");
      hold_races = 1'b1;
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 16, 2);
      wait_verdicts();
      wait_requests();
      check_register(SITE_BINS);
      if (model.site_bins_after(cycle) != 16'h4321)
        fail($sformatf("SITE_BINS %04h in the model before the writes, expected 4321", model.site_bins_after(cycle)));
      for (int b = 0; b < 16; b++) begin
        address = SITE_BINS ^ 16'(1 << b);
        lane = int'(address[15:12]) - 1;
        if (lane >= 0 && lane < LANES) write_register(address, 32'(model.lanes[lane].shadow[address[11:0]]));
        else write_register(address, 32'hFFFF_FFFF);
        check_register(address);
        check_register(SITE_BINS);
      end
      hold_races = 1'b0;
      settle(200);
      check_top();
    endtask

    // Wait until SITE_BINS has no read or race due
    task site_bins_quiet();
      wait_requests();
      while (site_bins_reads_due > 0 || reg_state == REG_WAIT || race_cycle >= 0) @(negedge vif.core_clk);
    endtask

    // Step every lane on its own site, which sets each SITE_BINS field to its lane's code (4321)
    task site_bins_fill();
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 16, 2);
      wait_verdicts();
      site_bins_quiet();
    endtask

    // Check SITE_BINS against the model, and the model against the value that the case must leave
    task site_bins_expect(bit [15:0] expected, string what);
      bit [15:0] modelled;
      check_register(SITE_BINS);
      modelled = model.site_bins_after(cycle);
      site_bins_cases++;
      if (modelled != expected) fail($sformatf("SITE_BINS %04h in the model after %s, expected %04h", modelled, what, expected));
      else $display("cycle %0d: SITE_BINS %04h after %s", cycle, modelled, what);
    endtask

    // One planned race: a lane alone on a site sends the word that the request meets
    task site_bins_race(int kind, int edge_offset, bit [31:0] data, int lane, int site, bit [15:0] expected,
                                  string what);
      int hits;
      int sites[LANES];
      $display("case: %s", what);
      site_bins_quiet();
      for (int n = 0; n < LANES; n++) sites[n] = n;
      sites[lane] = site;
      hits = race_hits[kind];
      race_plan = kind;
      race_plan_edge = edge_offset;
      race_plan_data = data;
      command(make_command(4'(1 << lane), sites[0], sites[1], sites[2], sites[3], 1));
      send_frame(site, 16, 2);
      wait_verdicts();
      site_bins_quiet();
      if (race_plan >= 0) fail($sformatf("no bin word met the planned race: %s", what));
      race_plan = -1;
      if (race_hits[kind] != hits + 1) fail($sformatf("the planned race did not meet its word: %s", what));
      site_bins_expect(expected, what);
    endtask

    // The clear mask of SITE_BINS: each bit alone, all four, none, bits 31:4, and each race of a
    // bin word with a masked write. Every lane gives one code for certain: 1 pass, 2 dead (every
    // pixel), 3 hot (every pixel) and 4 column low.
    task site_bins_masks();
      bit [31:0] data[$];
      bit [15:0] left[$];
      bit [31:0] value;
      $display("case: SITE_BINS clear mask");
      hold_races = 1'b1;
      default_limits(0);
      set_limits(1, 'h3FF, 'h3FF, 'hFFFFFF, 0, 0, 'hFFFFFF);
      set_limits(2, 0, 0, 0, 'hFFFFFF, 0, 'hFFFFFF);
      set_limits(3, 'h3FF, 0, 'hFFFFFF, 'hFFFFFF, 'hFFFFFF, 'hFFFFFF);
      data = '{32'h0000_0000, 32'hFFFF_FFF0, 32'h0000_0001, 32'h0000_0002, 32'h0000_0004, 32'h0000_0008,
               32'h0000_000F, 32'h1234_56A6};
      left = '{16'h4321, 16'h4321, 16'h4320, 16'h4301, 16'h4021, 16'h0321, 16'h0000, 16'h4001};
      foreach (data[i]) begin
        if (model.site_bins_after(cycle) != 16'h4321) site_bins_fill();
        site_bins_expect(16'h4321, "a step on every lane");
        write_register(SITE_BINS, data[i]);
        site_bins_expect(left[i], $sformatf("a write of %08h", data[i]));
      end

      // requests that meet a bin word
      site_bins_fill();
      site_bins_race(RACE_WRITE, 0, 32'hC0DE_0003, 3, 1, 16'h4340,
                     "write of 3 at the edge of a word from lane 3 on site 1");
      site_bins_fill();
      site_bins_race(RACE_WRITE_NEXT, 1, 32'h0000_0009, 0, 3, 16'h0320,
                     "write of 9 at the edge after a word from lane 0 on site 3");
      site_bins_fill();
      site_bins_race(RACE_WRITE_ZERO, 0, 32'hFFFF_FFF0, 1, 0, 16'h4322,
                     "write of FFFFFFF0 at the edge of a word from lane 1 on site 0");
      site_bins_race(RACE_WRITE_ZERO, 1, 32'h0000_0000, 2, 3, 16'h3322,
                     "write of 0 at the edge after a word from lane 2 on site 3");

      // a read at B returns site 0's verdict, site 2's word reaches the register at B+1, and the
      // write at B+3 that clears site 0 must keep site 2's code
      write_register(SITE_BINS, 32'h0000_000F);
      site_bins_race(RACE_READ, 0, 32'h0, 0, 0, 16'h0001, "read at the edge of a word from lane 0 on site 0");
      site_bins_race(RACE_READ_CLEAR, 0, 32'h0000_0001, 2, 2, 16'h0300,
                     "read at the edge of a word from lane 2 on site 2, and a write of 1 three edges later");
      if (cleared_read_fields != 16'h0001) fail($sformatf("the raced read returned %04h, expected 0001", cleared_read_fields));
      hold_races = 1'b0;

      // new identifier
      read_register(16'h0000, value);
      if (value != 32'h5444_4303) fail($sformatf("ID %08h, expected 54444303", value));
      else $display("cycle %0d: ID %08h", cycle, value);
      for (int n = 0; n < LANES; n++) default_limits(n);
      settle(200);
      check_top();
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

    // Request held over the core reset, then commands at the first three edges. Two sites end their
    // frames before the reset and carry the probe bursts, the other two are in a line at the release.
    task core_reset_case(bit request_during_reset);
      bit [31:0] value;
      bit [15:0] first;
      bit [15:0] taken;
      int probe_site;
      probe_site = request_during_reset ? 2 : 0;
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 2048, (s / 2 == probe_site / 2) ? 2 : 6, 0, 2, 0, 2 + 40 * s);
      wait_cycles(4000);
      $display("case: core reset, request %s", request_during_reset ? "held over the reset" : "at the first edge");
      assert_core_reset();
      command_queue.push_back(make_command(4'b0001, 3, 3, 3, 3, 2));
      wait_cycles(2);
      if (request_during_reset) fork
        first_access(ACCESS_ID, AT_E3);
      join_none
      wait_cycles(20);
      command_queue.push_back(make_command(4'b0010, 2, 2, 2, 2, 2));
      wait_cycles(4);
      if (requests_done != requests_posted) $display("cycle %0d: request waiting over the reset", cycle);
      release_core_reset_probed(probe_site, probe_site + 1);
      first = make_command(4'b0100, 1, 1, 1, 1, 3);
      taken = make_command(4'hF, 0, 1, 2, 3, 1);
      command_queue.push_back(first);
      command_queue.push_back(first);
      command_queue.push_back(taken);
      if (!request_during_reset) fork
        first_access(ACCESS_READ, AT_E3);
      join_none
      wait_cycles(10);
      if (requests_done != requests_posted) fail("register request lost over the reset");
      check_register(16'h0003);
      check_first_command(taken);
      check_probe(probe_site, 0, 1'b0, "R-1 of the core reset");
      check_probe(probe_site + 1, 0, 1'b1, "R0 of the core reset");
      for (int s = 0; s < SITES; s++) send_frame(s, 256, 4, 0, 2, 0, 30);
      wait_verdicts();
      settle();
      check_everything();
    endtask

    // Core reset while lane 0 reads its banks in the column check, then a step checked in full. Sites
    // 0 and 1 carry the probe bursts, and an abort-only command at E3 follows one at E1 and E2.
    task core_reset_in_check();
      bit [31:0] status;
      bit [31:0] value;
      bit [15:0] taken;
      $display("case: core reset in a column check");
      settle(200);
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 2048, 2, 0, 2, 0, 2 + 20 * s);
      do read_register(lane_address(0, STATUS), status); while (status[1:0] != 2'd3);
      $display("cycle %0d: lane 0 checking, core reset", cycle);
      assert_core_reset();
      wait_cycles(6);
      release_core_reset_probed(0, 1);
      taken = make_command(4'b0000, 0, 1, 2, 3, 1);
      command_queue.push_back(make_command(4'b1001, 2, 2, 2, 2, 1));
      command_queue.push_back(make_command(4'b1001, 2, 2, 2, 2, 1));
      command_queue.push_back(taken);
      fork
        register_access(1'b0, 16'h0001, '0, 1'b1, value, AT_E3);
      join_none
      wait_cycles(10);
      check_first_command(taken);
      check_probe(0, 0, 1'b0, "R-1 of the core reset");
      check_probe(1, 0, 1'b1, "R0 of the core reset");
      for (int n = 0; n < LANES; n++) check_register(lane_address(n, STATUS));
      command(make_command(4'hF, 0, 1, 2, 3, 2));
      for (int s = 0; s < SITES; s++)
        for (int f = 0; f < 2; f++) send_frame(s, 1024 - 8 * s, 3, 1);
      wait_verdicts();
      settle();
      check_everything();
    endtask

    // Two sites send a dark frame, whose payload words are all zero and so read as good frame start
    // headers, and one reset is pulsed in the payload of its third line. A command follows at the
    // first edge that takes it, and its step must begin at the next real frame start. The other two
    // sites carry the probe bursts, so that over both resets every site sends a dark frame.
    task dark_line_reset(bit receive);
      pixel_queue_t dark;
      int line_id[SITES];
      bit dark_site[SITES];
      int probe_site;
      int early_count;
      int count;
      bit [31:0] value;
      bit started;
      if (receive) $display("case: receive reset in the payload of a dark line");
      else $display("case: core reset in the payload of a dark line");
      settle(200);
      for (int i = 0; i < 2048; i++) dark.push_back(10'd0);
      for (int s = 0; s < SITES; s++) dark_site[s] = (s % 2) == int'(receive);
      probe_site = receive ? 0 : 1;
      for (int s = 0; s < SITES; s++) begin
        if (!dark_site[s]) continue;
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
          if (dark_site[s] && bursts.exists(line_id[s]) && !bursts[line_id[s]].started) started = 1'b0;
      end while (!started);
      wait_cycles(60);

      if (receive) assert_rx_reset();
      else assert_core_reset();
      wait_cycles(20);
      for (int s = 0; s < SITES; s++)
        if (dark_site[s] && !bursts.exists(line_id[s]))
          fail($sformatf("site %0d line ended before the reset was released", s));
      if (receive) begin
        release_rx_reset_probed(probe_site, probe_site + 2, early_count, count, ACCESS_WRITE);
        command_queue.push_back(make_command(4'hF, 0, 1, 2, 3, 1));
      end else begin
        release_core_reset_probed(probe_site, probe_site + 2);
        command_queue.push_back(make_command(4'hF, 3, 2, 1, 0, 2));
        command_queue.push_back(make_command(4'b0101, 1, 1, 1, 1, 4));
        command_queue.push_back(make_command(4'hF, 0, 1, 2, 3, 1));
        fork
          first_access(ACCESS_WRITE, AT_E3);
        join_none
      end
      wait_cycles(4);
      for (int s = 0; s < SITES; s++)
        if (dark_site[s] && !bursts.exists(line_id[s])) fail($sformatf("site %0d line ended before the command", s));
      check_register(16'h0003);
      check_register(SITE_BINS);
      if (receive) begin
        wait_cycles(30);
        check_probe(probe_site, early_count, 1'b0, "R9 of the receive reset");
        check_probe(probe_site + 2, count, 1'b1, "R10 of the receive reset");
      end else begin
        check_first_command(make_command(4'hF, 0, 1, 2, 3, 1));
        check_probe(probe_site, 0, 1'b0, "R-1 of the core reset");
        check_probe(probe_site + 2, 0, 1'b1, "R0 of the core reset");
      end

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
      int early_count;
      int count;
      core_reset_case(1'b1);
      core_reset_case(1'b0);

      // receive reset: the open frames close with an error. The release waits until sites 0 and 1
      // have sent the rest of their frames, and sites 2 and 3 are still in a line.
      $display("case: receive reset");
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 2048, 6, 0, 2, 0, 2 + 40 * s);
      wait_cycles(4000);
      assert_rx_reset();
      wait_verdicts(4000);
      wait_cycles(100);
      release_rx_reset_probed(0, 1, early_count, count, ACCESS_READ);
      fork
        first_access(ACCESS_ID, ANY_EDGE);
      join_none
      command_queue.push_back(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int s = 0; s < SITES; s++) send_frame(s, 256, 4, 0, 2, 0, 40);
      wait_cycles(10);
      if (requests_done != requests_posted) fail("register request after the receive reset not acknowledged");
      wait_cycles(30);
      check_probe(0, early_count, 1'b0, "R9 of the receive reset");
      check_probe(1, count, 1'b1, "R10 of the receive reset");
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

    // A core reset while every lane holds counts past 4,096 returns them all to 0. Commands at E1 and
    // E2 would arm lanes 1 and 2, and an abort-only command at E3 is the first taken.
    task stress_reset();
      bit [31:0] value;
      bit [15:0] taken;
      $display("case: core reset with every count past 4,096");
      assert_core_reset();
      wait_cycles(5);
      release_core_reset_probed(2, 3);
      taken = make_command(4'b0000, 0, 1, 2, 3, 1);
      command_queue.push_back(make_command(4'b0110, 0, 0, 0, 0, 1));
      command_queue.push_back(make_command(4'b0110, 0, 0, 0, 0, 1));
      command_queue.push_back(taken);
      fork
        first_access(ACCESS_ID, AT_E3);
      join_none
      wait_cycles(10);
      check_first_command(taken);
      check_probe(2, 0, 1'b0, "R-1 of the core reset");
      check_probe(3, 0, 1'b1, "R0 of the core reset");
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

    // Core edge at or after a time, edge k being the rising edge after the falling edge that
    // counts cycle k
    function int edge_at(real at);
      real offset;
      offset = (at - core_fall_time - core_fall_period / 2.0) / core_fall_period;
      if (offset <= 0.0) return cycle;
      return cycle + int'($ceil(offset - 1.0e-6));
    endfunction

    // Edge by which the last byte of a queued burst will have reached the receive pins. The burst
    // is watched from here on, so that its arrival can be checked against the plan.
    function int planned_arrival(int site, int id);
      int last;
      last = -1;
      foreach (slot_end[site][i]) if (slot_end[site][i] == id) last = i;
      if (last < 0) begin
        fail($sformatf("burst %0d is not queued on site %0d", id, site));
        return -1;
      end
      arrival_watch[id] = 1'b1;
      return edge_at(rx_fall_time + real'(last + 1) * rx_fall_period + rx_fall_period / 2.0);
    endfunction

    task expect_arrival(int id, int planned, string what);
      int waited;
      waited = 0;
      while (!arrival_edge.exists(id) && waited < 5000) begin
        wait_cycles(1);
        waited++;
      end
      if (!arrival_edge.exists(id)) fail($sformatf("%s never arrived", what));
      else if (arrival_edge[id] != planned)
        fail($sformatf("%s arrived by edge %0d, planned for edge %0d", what, arrival_edge[id], planned));
      else $display("cycle %0d: %s arrived by edge %0d as planned", cycle, what, planned);
    endtask

    function void timed_command(int at, bit [15:0] value);
      if (at <= cycle) fail($sformatf("command %04h planned for cycle %0d, which has passed", value, at));
      else if (timed_commands.exists(at)) fail($sformatf("two commands planned for cycle %0d", at));
      else timed_commands[at] = value;
    endfunction

    task wait_until_cycle(int at);
      while (cycle < at) @(negedge vif.core_clk);
    endtask

    // Keep the lanes of a site idle for some receive cycles, so that its next burst starts after them
    function void hold_site(int site, int rx_cycles);
      for (int j = 0; j < 4; j++)
        if (lane_free[site][j] < slot_base[site] + rx_cycles) lane_free[site][j] = slot_base[site] + rx_cycles;
    endfunction

    function void send_two_lines(int site, const ref pixel_queue_t first, const ref pixel_queue_t second);
      send_short(site, DT_FRAME_START);
      send_pixels(site, first);
      send_pixels(site, second);
      send_short(site, DT_FRAME_END);
    endfunction

    // Exactly one bin word for a site since a count of its words, with the given code, which LAST_BIN
    // and SITE_BINS then hold
    task expect_one_word(int site, int words_before, int code, string what);
      bit [31:0] value;
      int words;
      words = site_words[site] - words_before;
      if (words != 1) fail($sformatf("%s: %0d bin words for site %0d, expected 1", what, words, site));
      else if (site_word_code[site] != code)
        fail($sformatf("%s: code %0d for site %0d, expected %0d", what, site_word_code[site], site, code));
      else $display("cycle %0d: %s: one bin word for site %0d, code %0d", cycle, what, site, code);
      read_register(16'h0004, value);
      if (value[4 * site +: 4] != 4'(code))
        fail($sformatf("%s: LAST_BIN %04h, expected code %0d for site %0d", what, value[15:0], code, site));
      read_register(SITE_BINS, value);
      if (value[4 * site +: 4] != 4'(code))
        fail($sformatf("%s: SITE_BINS %04h, expected code %0d for site %0d", what, value[15:0], code, site));
    endtask

    // Lane 2 joins site 1, which idle lane 1 already selects, while a frame start of the site is on
    // its way: commands 30 and 25 edges before it arrives and 13 edges after. Lane 1 passes and
    // lane 2 fails hot, so the one bin word must carry code 3.
    task join_flight_case();
      pixel_queue_t hot;
      pixel_queue_t plain;
      pixel_queue_t late;
      int start_id;
      int arrival;
      int words;
      $display("case: lane joins a site with a frame start in flight");
      default_limits(1);
      set_limits(2, 'h3FF, 0, 0, 'hFFFFFF, 0, 'hFFFFFF);
      hold_races = 1'b1;
      hot = make_pixels(16, 1);
      hot[rng.range(0, 15)] = 10'd1023;
      plain = make_pixels(16, 1);
      late = make_pixels(16, 1);
      settle(200);

      // either lane may drain the frame start in flight before its step begins
      model.lanes[1].drained_known = 1'b0;
      model.lanes[2].drained_known = 1'b0;
      words = site_words[1];

      // time the commands from the frame start
      hold_site(1, 30);
      send_short(1, DT_FRAME_START);
      start_id = next_burst - 1;
      arrival = planned_arrival(1, start_id);
      $display("cycle %0d: frame start of site 1 planned to arrive by edge P = %0d", cycle, arrival);
      timed_command(arrival - 30, 16'hC460);
      timed_command(arrival - 25, 16'h0000);
      timed_command(arrival + 13, 16'hD460);

      // The model takes the frame in flight, and the lanes may take the next one, which holds the
      // same pixels. The third frame has no hot pixel, so a step over it gives another code.
      hold_delivery = 1'b1;
      send_pixels(1, hot);
      send_pixels(1, plain);
      send_short(1, DT_FRAME_END);
      send_two_lines(1, hot, plain);
      send_two_lines(1, late, late);
      expect_arrival(start_id, arrival, "frame start of site 1");
      wait_until_cycle(arrival + 14);
      hold_delivery = 1'b0;

      wait_verdicts();
      settle();
      expect_one_word(1, words, 3, "lanes 1 and 2 joined on site 1");
      for (int n = 1; n <= 2; n++) write_register(lane_address(n, DRAINED_FRAMES), 32'd0);
      hold_races = 1'b0;
      check_everything();
    endtask

    // Lanes 1 and 2 select site 1, and lane 1 alone runs a step over a frame of one 2,048-pixel line.
    // A command for both lanes comes 34 edges after that frame's end arrives, while lane 1 checks
    // its columns with the next frame start in its queue.
    task join_check_case();
      pixel_queue_t wide;
      pixel_queue_t hot;
      pixel_queue_t plain;
      int end_id;
      int arrival;
      int next_id;
      int next_arrival;
      int first;
      int words;
      $display("case: lanes of one site in different states");
      default_limits(1);
      set_limits(2, 'h3FF, 0, 0, 'hFFFFFF, 0, 'hFFFFFF);
      hold_races = 1'b1;
      wide = make_pixels(MAX_COLUMNS, 1);
      plain = make_pixels(16, 1);
      hot = make_pixels(16, 1);
      hot[rng.range(0, 15)] = 10'd1023;
      settle(200);

      // the command drops the frame start that waits in lane 1, which then counts nowhere
      model.lanes[1].drained_known = 1'b0;
      words = site_words[1];

      // select site 1 for both lanes, then arm lane 1 alone
      first = cycle + 2;
      timed_command(first, 16'hD460);
      timed_command(first + 5, 16'hD420);
      wait_until_cycle(first + 6);

      // time the last command from the wide frame's end
      send_short(1, DT_FRAME_START);
      send_pixels(1, wide);
      send_short(1, DT_FRAME_END);
      end_id = next_burst - 1;
      arrival = planned_arrival(1, end_id);
      $display("cycle %0d: frame end of site 1 planned to arrive by edge F = %0d", cycle, arrival);
      timed_command(arrival + 34, 16'hD460);

      // only the frame after the one that waits in lane 1 holds a hot pixel
      next_id = next_burst;
      send_two_lines(1, plain, plain);
      next_arrival = planned_arrival(1, next_id);
      $display("cycle %0d: next frame start planned to arrive by edge F+%0d", cycle, next_arrival - arrival);
      send_two_lines(1, hot, plain);
      send_two_lines(1, plain, plain);
      expect_arrival(end_id, arrival, "frame end of site 1");
      expect_arrival(next_id, next_arrival, "next frame start of site 1");
      wait_until_cycle(arrival + 35);

      wait_verdicts();
      settle();
      expect_one_word(1, words, 3, "lanes 1 and 2 on site 1 after lane 1's check");
      write_register(lane_address(1, DRAINED_FRAMES), 32'd0);
      hold_races = 1'b0;
      check_everything();
    endtask

    // Lanes 0 and 1 share site 0 for a step while column sums of lane 0 are read back to back.
    // Lane 0 passes and lane 1 fails hot on one pixel, so the one bin word must carry code 3.
    task shared_reads_step(int frames);
      pixel_queue_t pixels;
      int words;
      int reads;
      int waited;
      $display("case: column sum reads on one lane of a shared site, %0d frames", frames);
      words = site_words[0];
      command(make_command(4'b0011, 0, 0, 2, 3, frames));
      for (int f = 0; f < frames; f++) begin
        pixels = make_pixels(MAX_COLUMNS, 1);
        if (f == 0) pixels[rng.range(0, MAX_COLUMNS - 1)] = 10'd1023;
        send_short(0, DT_FRAME_START);
        send_pixels(0, pixels);
        send_short(0, DT_FRAME_END);
      end

      // present each read in the cycle after the previous acknowledge
      reads = 0;
      waited = 0;
      while (site_words[0] == words && waited < 40000) begin
        if (request_address.size() < 2) begin
          post_request(1'b0, lane_address(0, COLUMN_SUM + rng.range(0, MAX_COLUMNS - 1)), '0, 1'b1);
          reads++;
        end
        wait_cycles(1);
        waited++;
      end
      wait_requests();
      $display("cycle %0d: %0d column sum reads of lane 0 during the step", cycle, reads);

      wait_verdicts();
      settle();
      expect_one_word(0, words, 3, $sformatf("lanes 0 and 1 on site 0 over %0d frames with reads of lane 0", frames));
      check_everything();
    endtask

    // Column sums of a wide frame, read from the odd banks of every lane while a narrower frame's
    // pairs stream through the same banks. Each read must wait for a cycle in which no write of its
    // bank is due, or it returns the sum that the write brings.
    task narrow_stream_reads_case();
      pixel_queue_t first[LANES];
      pixel_queue_t second[LANES];
      int lane_of[int];
      int column_of[int];
      int offsets[4];
      int lane;
      int column;
      int words;
      int waited;
      int checked;
      $display("case: column sums read from the odd banks while a narrower frame streams");
      for (int n = 0; n < LANES; n++) default_limits(n);
      offsets = '{2, 3, 6, 7};

      // leave every column's sum known from a wide frame of two lines, lane n on site n
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int n = 0; n < LANES; n++) begin
        first[n] = make_pixels(MAX_COLUMNS, 1);
        second[n] = make_pixels(MAX_COLUMNS, 1);
        send_two_lines(n, first[n], second[n]);
      end
      wait_verdicts();
      settle();

      // stream frames of 64 columns and read columns beyond them back to back, lane by lane
      words = site_words[LANES - 1];
      command(make_command(4'hF, 0, 1, 2, 3, 1));
      for (int n = 0; n < LANES; n++) send_frame(n, 64, 128, 1);
      waited = 0;
      lane = 0;
      while (site_words[LANES - 1] == words && waited < 40000) begin
        if (request_address.size() < 2) begin
          column = 8 * rng.range(8, MAX_COLUMNS / 8 - 1) + offsets[rng.range(0, 3)];
          post_request(1'b0, lane_address(lane, COLUMN_SUM + column), '0, 1'b0);
          lane_of[requests_posted] = lane;
          column_of[requests_posted] = column;
          lane = (lane + 1) % LANES;
        end
        wait_cycles(1);
        waited++;
      end
      wait_requests();

      // compare each reply with the wide frame's sum
      checked = 0;
      foreach (column_of[index]) begin
        lane = lane_of[index];
        column = column_of[index];
        if (replies[index] !== 32'(first[lane][column] + second[lane][column]))
          fail($sformatf("lane %0d column sum %0d read during the narrow frame: %08h, expected %08h", lane, column,
                         replies[index], 32'(first[lane][column] + second[lane][column])));
        checked++;
        replies.delete(index);
      end
      $display("cycle %0d: %0d column sums of the odd banks read during the narrow frames", cycle, checked);
      wait_verdicts();
      settle();
      check_everything();
    endtask

    task shared_reads_case();
      default_limits(0);
      set_limits(1, 'h3FF, 0, 0, 'hFFFFFF, 0, 'hFFFFFF);
      hold_races = 1'b1;
      shared_reads_step(2);
      shared_reads_step(3);
      shared_reads_step(5);
      hold_races = 1'b0;
    endtask

    // Site counters after one line case on every site, each lane stepping over its site's frame
    task line_counter_case(int kind, string what);
      int offsets[3];
      string names[3];
      int rise[3];
      bit [31:0] previous[SITES][3];
      bit [31:0] value;
      pixel_queue_t pixels;
      byte_queue_t payload;
      byte_queue_t packet;
      $display("case: %s", what);
      offsets = '{SITE_LINES, SITE_CRC_ERRORS, SITE_RANGE_ERRORS};
      names = '{"SITE_LINES", "SITE_CRC_ERRORS", "SITE_RANGE_ERRORS"};
      if (kind < 2) rise = '{1, 0, 1};
      else rise = '{2, 1, 0};
      settle();
      for (int s = 0; s < SITES; s++) begin
        clear_site_counters(s);
        for (int k = 0; k < 3; k++) read_register(16'('h010 + 8 * s + offsets[k]), previous[s][k]);
      end

      // send the line case in a frame on every site
      one_frame_step();
      for (int s = 0; s < SITES; s++) begin
        send_short(s, DT_FRAME_START);
        if (kind < 2) begin
          pixels = make_pixels(2100, 0);
          payload = raw10_pack(pixels);
          packet = long_packet(2'd0, DT_RAW10, payload, kind == 0);
          // A cut burst ends on a word boundary, so that the zero bytes padding its last word are
          // not taken for CRC bytes
          if (kind == 1) packet = packet[0 : 4 + 2620 - 1];
        end else begin
          send_line(s, 64);
          pixels = make_pixels(64, 0);
          payload = raw10_pack(pixels);
          packet = long_packet(2'd0, DT_RAW10, payload);
          packet = packet[0 : 4 + 76 - 1];
        end
        send_packet(s, packet);
        send_short(s, DT_FRAME_END);
      end
      finish_step();
      settle();

      for (int s = 0; s < SITES; s++) begin
        for (int k = 0; k < 3; k++) begin
          read_register(16'('h010 + 8 * s + offsets[k]), value);
          if (value != previous[s][k] + 32'(rise[k]))
            fail($sformatf("%s: site %0d %s went from %0d to %0d, expected a rise of %0d", what, s, names[k],
                           previous[s][k], value, rise[k]));
        end
      end
      $display("cycle %0d: site counters read after %s", cycle, what);
      check_top();
    endtask

    // Lines that count in one error counter alone, on every site
    task wide_lines_case();
      line_counter_case(0, "line over 2,048 columns with a wrong CRC");
      line_counter_case(1, "line over 2,048 columns whose burst ends before its CRC");
      line_counter_case(2, "line whose burst ends before its CRC");
      check_everything();
    endtask

    function new(virtual concentrator_if bench_if);
      vif = bench_if;
      model = new();
      rng = new(32'h0C0F_FEE5);
      race_cycle = -1;
      race_plan = -1;
      site_bins_read_edge = -100;
      current_edge = ANY_EDGE;
    endfunction

    // Core cycle: deliveries, outputs, register port, commands
    function void core_cycle();
      cycle++;
      core_fall_period = $realtime - core_fall_time;
      core_fall_time = $realtime;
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
      rx_fall_period = $realtime - rx_fall_time;
      rx_fall_time = $realtime;
      for (int s = 0; s < SITES; s++) drive_site(s);
    endfunction
  endclass

endpackage
