// Statistics lane testbench
`timescale 1ns/1ps

module stats_lane_tb;
  import okanagan_pkg::*;
  import csi2_pkg::*;
  import okanagan_model_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam int ACK_LIMIT = 10;
  localparam int SUM_ACK_LIMIT = 590;
  localparam int QUIET_CYCLES = 24;
  localparam int CHECK_CYCLES = MAX_COLUMNS / 8 + 64;
  localparam int SWEEP_COLUMNS = 256;
  localparam int SWEEP_COLUMN_MIN = 1000;
  localparam int SWEEP_COLUMN_MAX = 1500;

  // After the frame end of a frame that it checks, the lane takes no event for this many edges plus
  // one per column group, because the check cannot end sooner
  localparam int CHECK_HOLD_EDGES = 10;
  // A running lane can fall this many edges behind the stream (full queue, bank waits, line gaps)
  localparam int BACKLOG_EDGES = 48;
  localparam int BOUNDARY_DELAYS = 6;
  localparam int GAP_LINES = 2048;
  localparam int GAP_READS_UNTIL = 5000;

  // A frame as the lane receives it, with the flag of its frame-end event
  class LaneFrame extends FrameRecord;
    bit end_error;
    int start_edge;
    int end_edge;
    bit start_dropped;
    int event_edges[$];
    int event_phases[$];
    int event_pairs[$];
  endclass

  // An event at the pixel port, held until the bench knows whether the lane takes it
  class SentEvent;
    int sampled;
    int phase;
    LaneFrame frame;
    bit [19:0] data;
  endclass

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [1:0] pix_site = '0;
  logic [1:0] pix_kind = '0;
  logic [19:0] pix_data = '0;
  logic [11:0] pix_line = '0;
  logic [10:0] pix_pair = '0;
  logic pix_error = 1'b0;
  logic step_valid = 1'b0;
  logic step_arm = 1'b0;
  logic [1:0] step_site = '0;
  logic [3:0] step_frames = '0;
  logic verdict_valid;
  logic [3:0] verdict_code;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  stats_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_site      (pix_site),
    .pix_kind      (pix_kind),
    .pix_data      (pix_data),
    .pix_line      (pix_line),
    .pix_pair      (pix_pair),
    .pix_error     (pix_error),
    .step_valid    (step_valid),
    .step_arm      (step_arm),
    .step_site     (step_site),
    .step_frames   (step_frames),
    .verdict_valid (verdict_valid),
    .verdict_code  (verdict_code),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // Bench state
  ConcentratorModel model;
  LaneModel lane;
  Rng rng;
  string test_name;
  real core_period;
  int errors;
  int cycle;
  int watchdog_cycles;
  int accept_cycle;
  int edge_zero;
  int last_command_cycle;
  int last_pair_cycle;
  int last_end_cycle;
  int last_verdict_cycle;

  // Pixel stream
  LaneFrame frame_queue[$];
  LaneFrame sending;
  int send_phase;
  int send_line;
  int send_pair;
  bit ready_before;
  bit stream_hold;
  longint pairs_sent;
  longint pause_at[$];
  int gap_percent;
  int stream_start_cycle;
  SentEvent sent_events[$];
  int command_edges[$];
  bit command_arms[$];
  bit hold_active;
  int hold_edge;
  int hold_last;
  int backlog_until;
  int start_taken_edge;
  int start_taken_by;
  int partial_hist[HIST_BINS];
  int partial_hot;
  int partial_dead;
  int partial_pixels;
  bit partial_owned;

  // Step and register ports
  bit [15:0] command_queue[$];
  int commands_sent;
  int command_delay;
  int command_due;
  bit request_write[$];
  int request_offset[$];
  bit [31:0] request_data[$];
  bit request_check[$];
  int requests_posted;
  int requests_done;
  bit [31:0] replies[int];
  bit request_open;
  bit open_write;
  int open_offset;
  bit [31:0] open_data;
  bit open_check;
  int open_cycle;
  bit ack_before;
  int probe_ack_cycle = -1;
  int last_ack_wait;

  // Port timing record, in edges from the last command
  bit recording;
  int record_origin;
  logic ready_seen;
  int ready_changes[$];
  int verdict_edges[$];

  // Direct drive of the ports during the reset cases
  bit direct;

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.518;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // No transfer is driven for an edge before E3 after the release
  function automatic bit in_reset();
    return core_rst_n !== 1'b1 || cycle + 1 < accept_cycle;
  endfunction

  // Step command of lane 0, as the sequencer encodes it
  function automatic bit [15:0] command_word(bit arm, int site, int frames);
    return {6'd0, 2'(site), 3'd0, arm, 4'(frames - 1)};
  endfunction

  function automatic int value_in_bin(int bin);
    return rng.range((bin * 1024 + HIST_BINS - 1) / HIST_BINS, ((bin + 1) * 1024 + HIST_BINS - 1) / HIST_BINS - 1);
  endfunction

  // The pipeline is empty some cycles after the last pair, and the column check of a frame ends
  // W/8 cycles after its frame end
  function automatic bit lane_settled();
    return cycle - last_pair_cycle > QUIET_CYCLES && cycle - last_end_cycle > CHECK_CYCLES && sent_events.size() == 0;
  endfunction

  function automatic bit stream_quiet();
    return sending == null && frame_queue.size() == 0 && lane_settled();
  endfunction

  function automatic bit paused_quiet();
    return lane_settled() && (stream_hold || (sending == null && frame_queue.size() == 0));
  endfunction

  // Expected read value and the mask of the bits that the bench can predict
  function automatic bit [31:0] expected_read(int offset, output bit [31:0] value);
    bit [31:0] mask;
    bit counted;
    mask = lane.predict(offset, value);
    counted = (offset >= HISTOGRAM && offset < HISTOGRAM + HIST_BINS) || offset == HOT_COUNT || offset == DEAD_COUNT
              || offset == PIXEL_COUNT;
    if (lane.state == LANE_RUNNING || lane.state == LANE_FINISHED) begin
      if (counted && paused_quiet() && lane.stats_known) begin
        mask = '1;
        if (offset == HOT_COUNT) value = 32'(saturate(lane.hot_count + partial_hot, COUNT_MAX));
        else if (offset == DEAD_COUNT) value = 32'(saturate(lane.dead_count + partial_dead, COUNT_MAX));
        else if (offset == PIXEL_COUNT) value = 32'(saturate(lane.pixel_count + partial_pixels, COUNT_MAX));
        else value = 32'(saturate(lane.histogram[offset - HISTOGRAM] + partial_hist[offset - HISTOGRAM], COUNT_MAX));
      end else if (offset == STATUS) begin
        mask &= 32'h0001_F00C;
      end else if (offset > COLUMN_MAX && !(offset >= ACTIVE_BASE && offset <= ACTIVE_BASE + 5)) begin
        mask = '0;
      end
    end
    if (offset == DRAINED_FRAMES && !stream_quiet()) mask = '0;
    if (cycle - last_command_cycle < 8 && (offset == STATUS || (offset >= ACTIVE_BASE && offset <= ACTIVE_BASE + 5)))
      mask = '0;
    return mask;
  endfunction

  // Check the outputs in every cycle
  function automatic void watch_outputs();
    string message;
    bit [15:0] word;
    // pix_ready is first high at E4, so that the first event comes at E5
    if (core_rst_n !== 1'b1 || cycle <= edge_zero + 1) begin
      if (pix_ready !== 1'b0) fail("pix_ready high in reset");
    end else if (cycle <= edge_zero + 3) begin
      if (pix_ready !== 1'b0)
        fail($sformatf("pix_ready high at E%0d after the reset, first expected at E4", cycle - edge_zero));
    end else if (cycle == edge_zero + 4) begin
      if (pix_ready !== 1'b1) fail("pix_ready low at E4 after the reset");
    end
    if (core_rst_n !== 1'b1 || cycle <= edge_zero + 3) begin
      if (verdict_valid !== 1'b0) fail("verdict_valid high in reset");
      if (cfg_ack !== 1'b0) fail("cfg_ack high in reset");
      ack_before = 1'b0;
      return;
    end

    if (verdict_valid === 1'b1) begin
      word = 16'(verdict_code) << (4 * lane.step_site);
      if (model.bin_word(word, message) != 0) fail($sformatf("verdict %0d:%s", verdict_code, message));
      else $display("cycle %0d: verdict %0d", cycle, verdict_code);
      last_verdict_cycle = cycle;
      if (recording) verdict_edges.push_back(cycle - record_origin);
    end

    if (recording && pix_ready !== ready_seen) begin
      ready_changes.push_back(cycle - record_origin);
      ready_seen = pix_ready;
    end

    if (cfg_ack === 1'b1) begin
      if (ack_before) fail("cfg_ack longer than one cycle");
      if (probe_ack_cycle >= 0 && cycle != probe_ack_cycle)
        fail($sformatf("cfg_ack at E%0d after the reset, expected at E6 for the read taken at E3", cycle - edge_zero));
      probe_ack_cycle = -1;
      if (!request_open) fail("cfg_ack without a request");
      else complete_request();
    end else if (request_open) begin
      if (cycle - open_cycle > ((open_offset >= COLUMN_SUM) ? SUM_ACK_LIMIT : ACK_LIMIT))
        fail($sformatf("no cfg_ack for offset %03h after %0d cycles", open_offset, cycle - open_cycle));
    end
    ack_before = cfg_ack === 1'b1;
  endfunction

  function automatic void complete_request();
    bit [31:0] expected;
    bit [31:0] mask;
    request_open = 1'b0;
    requests_done++;
    last_ack_wait = cycle - open_cycle;
    replies[requests_done] = cfg_rdata;
    if (open_write) begin
      model.write({4'd1, 12'(open_offset)}, open_data);
      if (cfg_rdata !== 32'd0) fail($sformatf("write to %03h acknowledged with data %08h", open_offset, cfg_rdata));
    end else if (open_check) begin
      mask = expected_read(open_offset, expected);
      if (((cfg_rdata ^ expected) & mask) != 0)
        fail($sformatf("read %03h: %08h, expected %08h (mask %08h)", open_offset, cfg_rdata, expected, mask));
    end
  endfunction

  // Pixel port: one event a cycle after a cycle with pix_ready high
  function automatic bit [47:0] frame_event(LaneFrame frame, int phase, int line, int pair);
    LineRecord record;
    case (phase)
      0: return {2'(frame.site), EVENT_FRAME_START, 20'(rng.next()), 12'(rng.next()), 11'(rng.next()), 1'(rng.next())};
      1: begin
        record = frame.lines[line];
        return {2'(frame.site), EVENT_PAIR, record.pixels[2 * pair + 1], record.pixels[2 * pair], 12'(record.number),
                11'(pair), 1'(rng.next())};
      end
      2: begin
        record = frame.lines[line];
        return {2'(frame.site), EVENT_LINE_END, 20'(rng.next()), 12'(record.number), 11'(record.pixels.size() / 2),
                record.error};
      end
      default: return {2'(frame.site), EVENT_FRAME_END, 20'(rng.next()), 12'(rng.next()), 11'(rng.next()), frame.end_error};
    endcase
  endfunction

  // The lane takes a frame start: begin or count it as the model says
  function automatic void frame_start_taken(LaneFrame frame);
    clear_partial();
    if ((lane.state == LANE_ARMED || lane.state == LANE_RUNNING) && frame.site != lane.selection) return;
    if (lane.state != LANE_ARMED && lane.state != LANE_RUNNING && frame.site != lane.selection) begin
      lane.drained = saturate(lane.drained + 1, COUNTER_MAX);
      return;
    end
    model.frame_open(frame.site, frame);
    foreach (frame.owner_lane[i]) if (frame.owner_lane[i] == 0) partial_owned = 1'b1;
  endfunction

  function automatic void clear_partial();
    foreach (partial_hist[b]) partial_hist[b] = 0;
    partial_hot = 0;
    partial_dead = 0;
    partial_pixels = 0;
    partial_owned = 1'b0;
  endfunction

  function automatic void pair_taken(bit [19:0] data);
    int value;
    if (!partial_owned || lane.state != LANE_RUNNING) return;
    for (int k = 0; k < 2; k++) begin
      value = int'(data[10 * k +: 10]);
      partial_hist[histogram_bin(value)]++;
      partial_pixels++;
      if (value >= int'(lane.active[HOT_THRESHOLD][9:0])) partial_hot++;
      if (value <= int'(lane.active[DEAD_THRESHOLD][9:0])) partial_dead++;
    end
  endfunction

  function automatic void drive_pixels();
    bit [47:0] event_word;
    bit send;
    pix_valid = 1'b0;
    {pix_site, pix_kind, pix_data, pix_line, pix_pair, pix_error} = {rng.next(), rng.next()};
    send = ready_before && !in_reset() && !stream_hold && cycle >= stream_start_cycle
           && (gap_percent == 0 || rng.range(1, 100) > gap_percent);
    ready_before = pix_ready === 1'b1;
    if (!send) return;

    if (sending == null) begin
      if (frame_queue.size() == 0) return;
      sending = frame_queue.pop_front();
      send_phase = 0;
      send_line = 0;
      send_pair = 0;
    end
    if (send_phase == 1 && pause_at.size() > 0 && pairs_sent >= pause_at[0]) begin
      void'(pause_at.pop_front());
      stream_hold = 1'b1;
      return;
    end
    event_word = frame_event(sending, send_phase, send_line, send_pair);
    sending.event_edges.push_back(cycle + 1);
    sending.event_phases.push_back(send_phase);
    sending.event_pairs.push_back((send_phase == 1) ? send_pair : -1);
    case (send_phase)
      0: begin
        sending.start_edge = cycle + 1;
        sent_event(0, sending, '0);
        send_phase = (sending.lines.size() == 0) ? 3 : ((sending.lines[0].pixels.size() == 0) ? 2 : 1);
      end
      1: begin
        sent_event(1, sending, event_word[43:24]);
        pairs_sent++;
        last_pair_cycle = cycle;
        send_pair++;
        if (2 * send_pair >= sending.lines[send_line].pixels.size()) send_phase = 2;
      end
      2: begin
        send_line++;
        send_pair = 0;
        if (send_line >= sending.lines.size()) send_phase = 3;
        else send_phase = (sending.lines[send_line].pixels.size() == 0) ? 2 : 1;
      end
      default: begin
        sending.end_edge = cycle + 1;
        sent_event(3, sending, '0);
        last_end_cycle = cycle;
        // Release a held command a set number of edges after this frame end
        if (command_delay >= 0) begin
          command_due = cycle + command_delay;
          command_delay = -1;
        end
        sending = null;
      end
    endcase
    pix_valid = 1'b1;
    {pix_site, pix_kind, pix_data, pix_line, pix_pair, pix_error} = event_word;
  endfunction

  // Events that the lane may still drop
  // An event sampled at edge s is settled by the commands sampled up to s+1. A command that arms
  // the lane at edge L drops the events sampled at L-1, L and L+1 and every older one still queued.
  function automatic void sent_event(int phase, LaneFrame frame, bit [19:0] data);
    SentEvent item;
    item = new();
    item.sampled = cycle + 1;
    item.phase = phase;
    item.frame = frame;
    item.data = data;
    sent_events.push_back(item);
  endfunction

  // First command sampled in an edge range, or -1
  function automatic int command_in(int first, int last);
    foreach (command_edges[i]) if (command_edges[i] >= first && command_edges[i] <= last) return i;
    return -1;
  endfunction

  function automatic int arming_at(int sampled);
    foreach (command_edges[i])
      if (command_arms[i] && command_edges[i] >= sampled - 1 && command_edges[i] <= sampled + 1) return i;
    return -1;
  endfunction

  function automatic bit checked_by_lane(LaneFrame frame);
    if (lane.state != LANE_RUNNING) return 1'b0;
    foreach (frame.owner_lane[i]) if (frame.owner_lane[i] == 0 && frame.owner_step[i] == lane.step_id) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void apply_event(SentEvent item);
    int groups;
    case (item.phase)
      0: begin
        start_taken_edge = item.sampled;
        start_taken_by = (item.sampled <= backlog_until) ? backlog_until : item.sampled + 2;
        frame_start_taken(item.frame);
      end
      1: pair_taken(item.data);
      default: begin
        // Hold what follows a frame end that the lane will check
        if (checked_by_lane(item.frame)) begin
          groups = (item.frame.lines.size() > 0) ? (item.frame.lines[0].pixels.size() / 2 + 3) / 4 : 0;
          hold_active = 1'b1;
          hold_edge = item.sampled;
          hold_last = item.sampled + CHECK_HOLD_EDGES + groups;
        end
        clear_partial();
        model.frame_close(item.frame);
      end
    endcase
    if (lane.state == LANE_RUNNING && item.sampled + BACKLOG_EDGES > backlog_until)
      backlog_until = item.sampled + BACKLOG_EDGES;
  endfunction

  function automatic void drop_event(SentEvent item, int command_edge);
    if (item.phase == 0) begin
      item.frame.start_dropped = 1'b1;
      $display("cycle %0d: frame start of site %0d sampled at edge %0d, dropped by the command at edge %0d", cycle,
               item.frame.site, item.sampled, command_edge);
    end
    if (item.phase == 3) clear_partial();
  endfunction

  function automatic void resolve_events();
    SentEvent item;
    int index;
    while (sent_events.size() > 0) begin
      item = sent_events[0];
      if (item.sampled > cycle) break;

      // Events behind a frame end in check wait for the check or a command that ends it
      if (hold_active && item.sampled > hold_edge) begin
        index = command_in(hold_edge + 1, hold_last);
        if (index < 0 && cycle + 1 < hold_last) break;
        if (index < 0 || item.sampled > command_edges[index] + 1) begin
          if (index < 0 && hold_last + BACKLOG_EDGES > backlog_until) backlog_until = hold_last + BACKLOG_EDGES;
          hold_active = 1'b0;
          continue;
        end
        void'(sent_events.pop_front());
        if (command_arms[index]) begin
          drop_event(item, command_edges[index]);
        end else begin
          // The idle lane takes them once the command has passed
          if (command_edges[index] + BACKLOG_EDGES > backlog_until) backlog_until = command_edges[index] + BACKLOG_EDGES;
          apply_event(item);
        end
        continue;
      end

      void'(sent_events.pop_front());
      index = arming_at(item.sampled);
      if (index >= 0) drop_event(item, command_edges[index]);
      else apply_event(item);
    end

    // Forget commands that no waiting event can meet
    while (command_edges.size() > 0 && command_edges[0] < cycle - 2 * CHECK_CYCLES) begin
      void'(command_edges.pop_front());
      void'(command_arms.pop_front());
    end
  endfunction

  // Register port: one request at a time
  function automatic void drive_register_port();
    cfg_valid = 1'b0;
    cfg_write = 1'(rng.next());
    cfg_addr = 12'(rng.next());
    cfg_wdata = rng.next();
    if (request_open || in_reset() || request_offset.size() == 0) return;
    open_write = request_write.pop_front();
    open_offset = request_offset.pop_front();
    open_data = request_data.pop_front();
    open_check = request_check.pop_front();
    open_cycle = cycle + 1;
    request_open = 1'b1;
    cfg_valid = 1'b1;
    cfg_write = open_write;
    cfg_addr = 12'(open_offset);
    cfg_wdata = open_data;
  endfunction

  function automatic void drive_command_port();
    step_valid = 1'b0;
    {step_arm, step_site, step_frames} = 7'(rng.next());
    if (command_queue.size() == 0 || in_reset() || command_delay >= 0 || cycle < command_due) return;
    {step_site, step_arm, step_frames} = {command_queue[0][9:8], command_queue[0][4], command_queue[0][3:0]};
    // Stop where a frame start may still wait in the lane's queue, since its fate is unknown
    if (start_taken_by > cycle + 1)
      fail($sformatf("command at edge %0d: the frame start sampled at edge %0d may still be queued", cycle + 1,
                     start_taken_edge));
    model.command(command_queue.pop_front());
    commands_sent++;
    step_valid = 1'b1;
    last_command_cycle = cycle + 1;
    command_edges.push_back(cycle + 1);
    command_arms.push_back(step_arm);
    $display("cycle %0d: command arm %0d site %0d frames %0d", cycle + 1, step_arm, step_site, step_frames + 1);
  endfunction

  // Sample outputs at the rising edge, drive inputs at the falling edge
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
    watch_outputs();
  end

  always @(negedge core_clk) begin
    if (!direct) begin
      drive_pixels();
      drive_register_port();
      drive_command_port();
    end
    resolve_events();
  end

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (!stream_quiet()) begin
      @(negedge core_clk);
      if (++waited > 20_000_000) begin
        fail("pixel stream never drained");
        return;
      end
    end
  endtask

  task automatic wait_pause();
    while (!paused_quiet()) @(negedge core_clk);
  endtask

  task automatic resume();
    stream_hold = 1'b0;
  endtask

  task automatic wait_verdict(int limit = 20000);
    int waited;
    waited = 0;
    while ((lane.state != LANE_IDLE || model.expected_verdicts() > 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) fail("verdict did not arrive");
  endtask

  task automatic command(bit arm, int site, int frames);
    int target;
    target = commands_sent + command_queue.size() + 1;
    command_queue.push_back(command_word(arm, site, frames));
    while (commands_sent < target) @(negedge core_clk);

    // Return after edge L+1 of the command, so that a frame sent next begins its step
    while (cycle < last_command_cycle + 1) @(negedge core_clk);
  endtask

  // Register accesses
  function automatic void post_request(bit write, int offset, bit [31:0] data, bit check);
    requests_posted++;
    request_write.push_back(write);
    request_offset.push_back(offset);
    request_data.push_back(data);
    request_check.push_back(check);
  endfunction

  task automatic wait_requests();
    while (requests_done < requests_posted) @(negedge core_clk);
  endtask

  task automatic write_register(int offset, bit [31:0] data);
    post_request(1'b1, offset, data, 1'b0);
    wait_requests();
  endtask

  task automatic check_register(int offset);
    post_request(1'b0, offset, '0, 1'b1);
    wait_requests();
  endtask

  task automatic read_register(int offset, output bit [31:0] data);
    int target;
    post_request(1'b0, offset, '0, 1'b0);
    target = requests_posted;
    wait_requests();
    data = replies[target];
  endtask

  task automatic set_limits(int hot_threshold, int dead_threshold, int hot_limit, int dead_limit, int column_min,
                            int column_max);
    post_request(1'b1, HOT_THRESHOLD, hot_threshold, 1'b0);
    post_request(1'b1, DEAD_THRESHOLD, dead_threshold, 1'b0);
    post_request(1'b1, HOT_LIMIT, hot_limit, 1'b0);
    post_request(1'b1, DEAD_LIMIT, dead_limit, 1'b0);
    post_request(1'b1, COLUMN_MIN, column_min, 1'b0);
    post_request(1'b1, COLUMN_MAX, column_max, 1'b0);
    wait_requests();
  endtask

  task automatic check_counts();
    for (int b = 0; b < HIST_BINS; b++) post_request(1'b0, HISTOGRAM + b, '0, 1'b1);
    post_request(1'b0, HOT_COUNT, '0, 1'b1);
    post_request(1'b0, DEAD_COUNT, '0, 1'b1);
    post_request(1'b0, PIXEL_COUNT, '0, 1'b1);
    wait_requests();
  endtask

  // Read back every lane register that the model predicts
  task automatic check_lane(bit all_sums = 1'b0);
    int columns;
    $display("cycle %0d: checking the lane registers", cycle);
    for (int k = 0; k <= COLUMN_MAX; k++) post_request(1'b0, k, '0, 1'b1);
    for (int k = 6; k <= 7; k++) post_request(1'b0, k, '0, 1'b1);
    for (int k = ACTIVE_BASE; k <= ACTIVE_BASE + 7; k++) post_request(1'b0, k, '0, 1'b1);
    for (int k = STATUS; k <= FRAME_SIZE + 9; k++) post_request(1'b0, k, '0, 1'b1);
    for (int k = FAIL_ENTRY; k < HISTOGRAM; k++) post_request(1'b0, k, '0, 1'b1);
    for (int k = HISTOGRAM; k < HISTOGRAM + 64; k++) post_request(1'b0, k, '0, 1'b1);
    post_request(1'b0, 'h080 + rng.range(0, 'h77F), '0, 1'b1);
    wait_requests();
    columns = 0;
    while (columns < MAX_COLUMNS && lane.column_known[columns]) columns++;
    for (int c = 0; c < columns; c++) begin
      if (all_sums || c < 16 || c >= columns - 16 || rng.range(0, 15) == 0) post_request(1'b0, COLUMN_SUM + c, '0, 1'b1);
    end
    wait_requests();
  endtask

  // Frames
  function automatic LaneFrame new_frame(int site);
    LaneFrame frame;
    frame = new();
    frame.site = site;
    return frame;
  endfunction

  function automatic void add_line(LaneFrame frame, const ref pixel_queue_t pixels, input bit error = 1'b0);
    LineRecord record;
    record = new();
    record.number = frame.lines.size();
    record.pixels = pixels;
    record.error = error;
    frame.lines.push_back(record);
    frame.error |= error;
  endfunction

  function automatic LaneFrame random_frame(int site, int width, int lines, int low = 0, int high = 1023);
    LaneFrame frame;
    pixel_queue_t pixels;
    frame = new_frame(site);
    for (int l = 0; l < lines; l++) begin
      pixels.delete();
      for (int c = 0; c < width; c++) pixels.push_back(10'(rng.range(low, high)));
      add_line(frame, pixels);
    end
    return frame;
  endfunction

  // Cut a pixel sequence into lines of a frame, the last line filled up with random pixels
  function automatic LaneFrame frame_of(int site, const ref pixel_queue_t stream, input int width);
    LaneFrame frame;
    pixel_queue_t pixels;
    frame = new_frame(site);
    for (int start = 0; start < stream.size(); start += width) begin
      pixels.delete();
      for (int c = start; c < start + width; c++) pixels.push_back((c < stream.size()) ? stream[c] : 10'(rng.range(0, 1023)));
      add_line(frame, pixels);
    end
    return frame;
  endfunction

  task automatic send(LaneFrame frame);
    frame_queue.push_back(frame);
  endtask

  // Reset and release between two rising edges, away from both
  task automatic assert_reset();
    core_rst_n = 1'b0;
    accept_cycle = 32'h7FFF_FFFF;
    model.core_reset();
    lane = model.lanes[0];
    frame_queue.delete();
    sending = null;
    stream_hold = 1'b0;
    pause_at.delete();
    clear_partial();
    sent_events.delete();
    command_edges.delete();
    command_arms.delete();
    hold_active = 1'b0;
    backlog_until = -1000;
    start_taken_by = -1000;
    stream_start_cycle = -1;
    command_queue.delete();
    request_write.delete();
    request_offset.delete();
    request_data.delete();
    request_check.delete();
    requests_done = requests_posted;
    ready_before = 1'b0;
    request_open = 1'b0;
    probe_ack_cycle = -1;
  endtask

  // Returns the bench cycle of edge E0. The cycle count moves at rising edges, so it is read at the
  // falling edge before E0.
  task automatic release_reset();
    @(negedge core_clk);
    edge_zero = cycle + 1;
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    accept_cycle = edge_zero + 3;
  endtask

  // Release the reset with transfers on every port. A command and a write driven for E2, and for E1
  // when first is 1, must be ignored. At E3 the lane takes a command for site 3 and a read of the
  // written offset, acknowledged at E6. pix_ready is first high at E4, so the frame start of a site 3
  // frame comes at E5 and begins the step.
  task automatic release_probed(int first, int offset);
    bit [31:0] status;
    int target;
    direct = 1'b1;
    {pix_valid, step_valid, cfg_valid} = '0;
    release_reset();
    for (int e = 1; e <= 2; e++) begin
      @(negedge core_clk);
      {step_valid, step_arm, step_site, step_frames} = {1'b0, 7'(rng.next())};
      {cfg_valid, cfg_write, cfg_addr, cfg_wdata} = {1'b0, 1'(rng.next()), 12'(rng.next()), rng.next()};
      if (e >= first) begin
        {step_valid, step_arm, step_site, step_frames} = {1'b1, 1'b1, 2'd2, 4'd0};
        {cfg_valid, cfg_write, cfg_addr, cfg_wdata} = {1'b1, 1'b1, 12'(offset), 32'h155};
      end
    end
    if (cycle != edge_zero + 1) fail($sformatf("reset case out of step at cycle %0d", cycle));

    // Hand E3 on to the port drivers
    @(posedge core_clk);
    command_queue.push_back(command_word(1'b1, 3, 1));
    post_request(1'b0, offset, '0, 1'b1);
    target = requests_posted;
    probe_ack_cycle = edge_zero + 6;
    send(random_frame(3, 16, 3));
    direct = 1'b0;
    wait_requests();
    if (requests_done == 0 || cycle > edge_zero + 3 + ACK_LIMIT) fail("request at E3 not answered in time");
    if (replies[target] == 32'h155) fail($sformatf("write to %03h driven for E2 after the reset was taken", offset));

    // A command taken at E2 would have armed the lane on site 2, and the one at E3 would abort it
    read_register(STATUS, status);
    if (status[16]) fail($sformatf("STATUS %08h after the reset: the command driven for E2 was taken", status));
    if (status[3:2] != 2'd3 || status[1:0] == 2'd0)
      fail($sformatf("STATUS %08h after the reset: the command at E3 was not taken", status));
    wait_quiet();
    read_register(STATUS, status);
    if (status[1:0] == 2'd1) fail("lane still armed: the frame start at E5 after the reset was not taken");
  endtask

  // Pixel pairs that count every histogram bin through wraps of its low half
  // Each bin is brought to a low half of 4,091 and then stepped across the wrap in one of four
  // patterns of +1, +2 and idle cycles, so that over four rounds every bin meets every pattern.
  function automatic void add_pair(ref pixel_queue_t stream, ref int counts[HIST_BINS], input int even_bin,
                                   input int odd_bin);
    stream.push_back(10'(value_in_bin(even_bin)));
    stream.push_back(10'(value_in_bin(odd_bin)));
    counts[even_bin]++;
    counts[odd_bin]++;
  endfunction

  function automatic void wrap_round(int round, ref pixel_queue_t stream, ref int counts[HIST_BINS]);
    int steps[$];
    int target;
    int filler;
    int ones;
    stream.delete();
    for (int b = 0; b < HIST_BINS; b++) begin
      filler = (b + HIST_BINS / 2) % HIST_BINS;
      target = round * 4096 - 5;
      while (counts[b] + 2 <= target) add_pair(stream, counts, b, b);
      if (counts[b] < target) add_pair(stream, counts, filler, b);
      case ((b + round) % 4)
        0: steps = '{1, 0, 2, 0, 2};
        1: steps = '{2, 0, 2, 0, 1};
        2: steps = '{1, 1, 1, 1, 2};
        default: steps = '{2, 1, 0, 1, 0, 2};
      endcase
      ones = 0;
      foreach (steps[i]) begin
        case (steps[i])
          0: add_pair(stream, counts, filler, filler);
          1: begin
            if (ones++ % 2 == 0) add_pair(stream, counts, b, filler);
            else add_pair(stream, counts, filler, b);
          end
          default: add_pair(stream, counts, b, b);
        endcase
      end
    end
  endfunction

  // Runs
  task automatic test_histogram();
    pixel_queue_t stream;
    int counts[HIST_BINS];
    LaneFrame frame;
    int site;

    $display("case: every bin across the wrap of its low half");
    foreach (counts[b]) counts[b] = 0;
    site = 2;
    set_limits(1000, 20, 'hFFFFFF, 'hFFFFFF, 0, 'hFFFFFF);
    command(1'b1, site, 4);
    for (int round = 1; round <= 4; round++) begin
      wrap_round(round, stream, counts);
      frame = frame_of(site, stream, MAX_COLUMNS);
      for (int c = stream.size(); c < frame.lines.size() * MAX_COLUMNS; c++)
        counts[histogram_bin(int'(frame.lines[c / MAX_COLUMNS].pixels[c % MAX_COLUMNS]))]++;
      $display("cycle %0d: round %0d, %0d lines", cycle, round, frame.lines.size());
      send(frame);
      wait_quiet();
      check_counts();
    end
    wait_quiet();
    wait_verdict();
    check_lane();

    // The next step counts from zero
    $display("case: the next step counts from zero");
    command(1'b1, site, 1);
    send(random_frame(site, 256, 16));
    wait_quiet();
    wait_verdict();
    check_lane(1'b1);
  endtask

  // Transfers driven from edge E1 or E2 after a release are ignored, and those for E3 are taken
  task automatic reset_release_case(int ignored_edge);
    int offset;
    offset = (ignored_edge == 1) ? HOT_THRESHOLD : DEAD_THRESHOLD;
    $display("case: reset release, transfers from E%0d ignored and at E3 taken", ignored_edge);
    wait_quiet();
    wait_requests();
    @(negedge core_clk);
    direct = 1'b1;
    {pix_valid, step_valid, cfg_valid} = '0;
    #(core_period / 8.0);
    assert_reset();
    wait_cycles(4);
    release_probed(ignored_edge, offset);
    wait_cycles(10);
    check_register(STATUS);
    check_register(ACTIVE_BASE + (offset - HOT_THRESHOLD));
    if (ignored_edge == 2) send(random_frame(2, 16, 2));
    wait_quiet();
    wait_verdict();
    check_lane();
  endtask

  // Narrow lines, lines of one and two pairs, widths of 8k+4 columns and column-sum reads in the
  // stream, so that pairs wait for their banks
  task automatic bank_collision_case();
    int widths[$];
    int lines[$];
    int site;
    widths = '{2, 4, 12, 20, 6, 2044};
    lines = '{9, 7, 6, 5, 11, 3};
    site = 0;
    foreach (widths[k]) begin
      $display("case: bank collisions, %0d columns", widths[k]);
      set_limits(rng.range(900, 1023), rng.range(0, 100), rng.range(0, 40), rng.range(0, 40), rng.range(0, 3000),
                 rng.range(2000, 9000));
      site = (site + 1) % SITES;
      command(1'b1, site, 1);
      gap_percent = (k % 2 == 0) ? 0 : 30;
      send(random_frame(site, widths[k], lines[k]));
      while (sending != null || frame_queue.size() > 0) begin
        post_request(1'b0, COLUMN_SUM + rng.range(0, widths[k] - 1), '0, 1'b0);
        wait_requests();
        wait_cycles(rng.range(0, 3));
      end
      gap_percent = 0;
      wait_quiet();
      wait_verdict();
      check_lane(1'b1);
    end
  endtask

  // One step per verdict code, other sites' frames in between
  task automatic verdict_case();
    LaneFrame frame;
    int site;
    site = 2;
    for (int code = 0; code < 8; code++) begin
      $display("case: verdict, setting %0d", code);
      case (code)
        0: set_limits('h3FF, 0, 'hFFFFFF, 'hFFFFFF, 0, 'hFFFFFF);
        1: set_limits('h3FF, 400, 'hFFFFFF, 10, 0, 'hFFFFFF);
        2: set_limits(1000, 30, 3, 'hFFFFFF, 0, 'hFFFFFF);
        3: set_limits('h3FF, 0, 'hFFFFFF, 'hFFFFFF, 2000, 'hFFFFFF);
        4: set_limits('h3FF, 0, 'hFFFFFF, 'hFFFFFF, 0, 2100);
        default: set_limits(rng.range(950, 1023), rng.range(0, 60), rng.range(0, 20), rng.range(0, 20),
                            rng.range(0, 1500), rng.range(2000, 4000));
      endcase
      command(1'b1, site, (code == 7) ? 16 : 2);
      send(random_frame((site + 1) % SITES, 32, 2));
      for (int f = 0; f < ((code == 7) ? 16 : 2); f++) begin
        frame = random_frame(site, (code == 7) ? 8 : 64, (code == 7) ? 2 : 4);
        if (code == 5 && f == 1) begin
          frame.lines[2].error = 1'b1;
          frame.error = 1'b1;
        end
        if (code == 6 && f == 0) begin
          frame.end_error = 1'b1;
          frame.error = 1'b1;
        end
        send(frame);
        if (f == 0) send(random_frame((site + 2) % SITES, 16, 1));
      end
      wait_quiet();
      wait_verdict();
      check_lane();
      site = (site + 1) % SITES;
    end
  endtask

  // A command ends a step while its column check runs, and the check stops at once
  task automatic abort_check_case(bit rearm);
    bit [31:0] first;
    bit [31:0] second;
    $display("case: command during the column check, rearm %0d", rearm);
    set_limits('h3FF, 0, 'hFFFFFF, 'hFFFFFF, rearm ? 0 : 'hFFFFFF, rearm ? 0 : 'hFFFFFF);
    command(1'b1, 1, 1);
    send(random_frame(1, MAX_COLUMNS, 3, 1, 1023));
    while (sending != null || frame_queue.size() > 0) @(negedge core_clk);
    wait_cycles(40 + rng.range(0, 40));
    set_limits('h3FF, 0, 'hFFFFFF, 'hFFFFFF, 0, 'hFFFFFF);
    command(rearm, 1, 1);
    wait_cycles(6);
    read_register(FAIL_COUNT, first);
    wait_cycles(CHECK_CYCLES);
    read_register(FAIL_COUNT, second);
    if (first != second) fail($sformatf("fail count %0d after the abort, %0d later", first, second));
    $display("cycle %0d: %0d failing columns before the abort", cycle, first);
    check_register(STATUS);
    if (rearm) begin
      send(random_frame(1, 64, 3));
      wait_quiet();
      wait_verdict();
    end
    check_lane();
  endtask

  // Two lines whose column sums pass (pattern 0), fail low (1), or fail low and high in every group (2)
  function automatic LaneFrame sweep_frame(int site, int pattern);
    LaneFrame frame;
    pixel_queue_t pixels;
    int kind;
    frame = new_frame(site);
    for (int l = 0; l < 2; l++) begin
      pixels.delete();
      for (int c = 0; c < SWEEP_COLUMNS; c++) begin
        if (pattern == 2) kind = (c % 4 == 3) ? 0 : (((c % 8 < 4) == ((c / 8) % 2 == 0)) ? 1 : 2);
        else kind = pattern;
        case (kind)
          0: pixels.push_back(10'(rng.range(500, 740)));
          1: pixels.push_back(10'(rng.range(1, 200)));
          default: pixels.push_back(10'(rng.range(800, 1000)));
        endcase
      end
      add_line(frame, pixels);
    end
    return frame;
  endfunction

  // Failing columns of each group and the log entries of a complete check
  function automatic void full_check(LaneFrame frame, ref int failing[$], ref bit [31:0] entry_a[$],
                                     ref bit [31:0] entry_b[$]);
    int sum;
    int first;
    bit [2:0] cause;
    failing.delete();
    entry_a.delete();
    entry_b.delete();
    for (int g = 0; g < SWEEP_COLUMNS / 8; g++) begin
      failing.push_back(0);
      first = -1;
      for (int c = 8 * g; c < 8 * g + 8; c++) begin
        sum = int'(frame.lines[0].pixels[c]) + int'(frame.lines[1].pixels[c]);
        if (sum >= SWEEP_COLUMN_MIN && sum <= SWEEP_COLUMN_MAX) continue;
        failing[g]++;
        if (first < 0) begin
          first = c;
          cause = (sum < SWEEP_COLUMN_MIN) ? 3'd3 : 3'd4;
        end
      end
      if (first >= 0) begin
        sum = int'(frame.lines[0].pixels[first]) + int'(frame.lines[1].pixels[first]);
        entry_a.push_back({1'b1, cause, 4'd0, 12'd0, 1'b0, 11'(first)});
        entry_b.push_back({4'd0, 4'(failing[g]), 24'(sum)});
      end
    end
  endfunction

  // Edge at which the lane takes the frame end of a frame that streamed into its empty queue
  // The lane takes at most one event an edge, from two edges after it is sampled. A pair also waits
  // while its bank took a pair at either of the two edges before, and at the edge after a line end.
  function automatic int frame_end_taken(LaneFrame frame);
    int taken;
    int take_edge;
    int bank;
    int bank_at[int];
    bit after_line;
    taken = -1000;
    after_line = 1'b0;
    foreach (frame.event_edges[k]) begin
      take_edge = (frame.event_edges[k] + 2 > taken + 1) ? frame.event_edges[k] + 2 : taken + 1;
      if (frame.event_phases[k] == 1) begin
        bank = frame.event_pairs[k] % 4;
        if (after_line && take_edge == taken + 1) take_edge++;
        while ((bank_at.exists(take_edge - 1) && bank_at[take_edge - 1] == bank)
               || (bank_at.exists(take_edge - 2) && bank_at[take_edge - 2] == bank))
          take_edge++;
        bank_at[take_edge] = bank;
      end
      after_line = frame.event_phases[k] == 2;
      taken = take_edge;
    end
    return taken;
  endfunction

  // A command ends a step at every edge from its frame end to the verdict, which must not come. The
  // step shows as aborted with the code of the last verdict launched, its fail count and log hold
  // exactly the groups that the model counts before the command, and the next step bins its own
  // frame only.
  task automatic abort_sweep_case(bit rearm, int pattern);
    LaneFrame frame;
    int site;
    int groups;
    int last_delay;
    int counted;
    int compared;
    int logged;
    int seen_min;
    int seen_max;
    int failing[$];
    bit [31:0] entry_a[$];
    bit [31:0] entry_b[$];
    bit [31:0] status;
    bit [31:0] count;
    bit [31:0] later;
    bit [31:0] entry[16];
    bit [31:0] expected;
    string trace;
    string lateness;
    int late;

    $display("case: command at each edge of the column check, rearm %0d, pattern %0d", rearm, pattern);
    site = rearm ? 1 : 3;
    groups = SWEEP_COLUMNS / 8;
    set_limits('h3FF, 0, 'hFFFFFF, 'hFFFFFF, SWEEP_COLUMN_MIN, SWEEP_COLUMN_MAX);

    // Time a passing step of the same size
    command(1'b1, site, 1);
    send(sweep_frame(site, 0));
    wait_verdict();
    last_delay = last_verdict_cycle - last_end_cycle - 3;
    $display("cycle %0d: verdict %0d edges after the frame end", cycle, last_verdict_cycle - last_end_cycle - 2);

    seen_min = groups + 1;
    seen_max = -1;
    trace = "";
    lateness = "";
    for (int delay = 0; delay <= last_delay; delay++) begin
      command(1'b1, site, 1);
      frame = sweep_frame(site, pattern);
      full_check(frame, failing, entry_a, entry_b);
      send(frame);
      command_delay = delay;
      command(rearm, site, 1);
      if (last_command_cycle - last_end_cycle - 1 != delay)
        fail($sformatf("command %0d edges after the frame end, meant %0d", last_command_cycle - last_end_cycle - 1, delay));

      // Read the step's results before another frame starts
      wait_cycles(8);
      read_register(STATUS, status);
      read_register(FAIL_COUNT, count);
      for (int k = 0; k < 16; k++) read_register(FAIL_ENTRY + k, entry[k]);
      wait_cycles(groups + 16);
      read_register(FAIL_COUNT, later);

      if (status[16] !== 1'b1) fail($sformatf("delay %0d: STATUS %08h not aborted", delay, status));
      if (status[15:12] !== BIN_PASS)
        fail($sformatf("delay %0d: STATUS code %0d, last verdict launched was %0d", delay, status[15:12], BIN_PASS));
      if (status[1:0] !== (rearm ? 2'd1 : 2'd0)) fail($sformatf("delay %0d: STATUS state %0d", delay, status[1:0]));
      if (status[3:2] !== 2'(site)) fail($sformatf("delay %0d: STATUS site %0d", delay, status[3:2]));
      if (rearm && status[8:4] !== 5'd0) fail($sformatf("delay %0d: STATUS frames %0d after arming", delay, status[8:4]));
      if (later !== count) fail($sformatf("delay %0d: fail count %0d after the abort, %0d later", delay, count, later));

      // Hold the count and the log to the groups before the command, counted from the edge at which
      // the frame end leaves the queue
      late = frame_end_taken(frame) - (frame.end_edge + 2);
      lateness = {lateness, $sformatf(" %0d", late)};
      counted = groups_before_command(groups, delay - late);
      logged = 0;
      expected = 0;
      for (int g = 0; g < counted; g++) begin
        expected += failing[g];
        if (failing[g] > 0) logged++;
      end
      if (count !== expected)
        fail($sformatf("delay %0d: fail count %0d, expected %0d from %0d groups", delay, count, expected, counted));
      for (int e = 0; e < 8; e++) begin
        if (entry[2 * e] !== ((e < logged) ? entry_a[e] : 32'd0) || entry[2 * e + 1] !== ((e < logged) ? entry_b[e] : 32'd0))
          fail($sformatf("delay %0d: fail entry %0d %08h %08h after %0d groups", delay, e, entry[2 * e], entry[2 * e + 1],
                         counted));
      end

      // Trace the groups that the count covers
      compared = -1;
      expected = 0;
      for (int g = 0; g <= groups && compared < 0; g++) begin
        if (expected == count) compared = g;
        else if (g < groups) expected += failing[g];
      end
      if (compared < seen_min) seen_min = compared;
      if (compared > seen_max) seen_max = compared;
      trace = {trace, (compared < 0) ? " ?" : $sformatf(" %0d", compared)};

      // The next step bins its own frame
      if (!rearm) command(1'b1, site, 1);
      send(sweep_frame(site, 0));
      wait_verdict();
      wait_cycles(8);
      check_register(STATUS);
    end
    $display("cycle %0d: groups compared by delay:%s", cycle, trace);
    $display("cycle %0d: edges that the frame end waited in the queue, by delay:%s", cycle, lateness);
    if (seen_min != 0 || seen_max != groups)
      fail($sformatf("sweep compared %0d to %0d groups, not the whole check", seen_min, seen_max));
    check_lane(1'b1);
  endtask

  // A reset in mid-frame with a read outstanding, and one during the column check
  task automatic reset_mid_step_case(bit in_check);
    $display("case: reset during a step, in check %0d", in_check);
    set_limits(rng.range(900, 1023), rng.range(0, 50), 'hFFFFFF, 'hFFFFFF, 0, 'hFFFFFF);
    command(1'b1, 0, 2);
    send(random_frame(0, in_check ? MAX_COLUMNS : 512, in_check ? 2 : 40));
    if (in_check) begin
      while (sending != null || frame_queue.size() > 0) @(negedge core_clk);
      wait_cycles(60);
    end else begin
      wait_cycles(5000);
      post_request(1'b0, COLUMN_SUM + rng.range(0, 1023), '0, 1'b0);
      @(negedge core_clk);
    end
    #(core_period * 0.3);
    assert_reset();
    wait_cycles(3);
    release_probed(2, in_check ? COLUMN_MIN : HOT_LIMIT);
    wait_verdict();
    check_lane();
    command(1'b1, 0, 1);
    send(random_frame(0, 96, 5));
    wait_quiet();
    wait_verdict();
    check_lane(1'b1);
  endtask

  // Frame starts of every site reach an idle lane
  task automatic drain_case();
    $display("case: frames drained by the idle lane");
    command(1'b0, 0, 1);
    for (int s = 0; s < SITES; s++) send(random_frame(s, 8, 1));
    wait_quiet();
    check_register(DRAINED_FRAMES);
    write_register(DRAINED_FRAMES, rng.next());
    check_register(DRAINED_FRAMES);
    send(random_frame(3, 8, 2));
    wait_quiet();
    check_register(DRAINED_FRAMES);
    for (int k = STATUS; k <= FRAME_SIZE; k++) if (k != DRAINED_FRAMES) write_register(k, rng.next());
    write_register(HISTOGRAM + rng.range(0, HIST_BINS - 1), rng.next());
    write_register(ACTIVE_BASE + rng.range(0, 5), rng.next());
    check_lane();
  endtask

  // Every pixel fails, so the fail count saturates, and a frame without lines follows
  task automatic fail_count_case();
    $display("case: fail count to saturation and a frame without lines");
    set_limits(0, 1023, 'hFFFFFF, 'hFFFFFF, 0, 'hFFFFFF);
    command(1'b1, 3, 2);
    send(random_frame(3, MAX_COLUMNS, 33));
    send(random_frame(3, 64, 0));
    wait_quiet();
    wait_verdict();
    check_lane();
  endtask

  task automatic test_control();
    check_lane();
    set_limits(rng.range(0, 1023), rng.range(0, 1023), rng.next(), rng.next(), rng.next(), rng.next());
    check_lane();
    reset_release_case(1);
    reset_release_case(2);
    bank_collision_case();
    verdict_case();
    abort_check_case(1'b0);
    abort_check_case(1'b1);
    abort_sweep_case(1'b1, 1);
    abort_sweep_case(1'b0, 2);
    reset_mid_step_case(1'b0);
    reset_mid_step_case(1'b1);
    fail_count_case();
    drain_case();
  endtask

  // A command during the column check of a wide frame, the next frame start already queued. An
  // arming command drops it with everything else the lane holds, so the step begins with the frame
  // after it. A command that does not arm drops nothing, and the idle lane drains that frame.
  task automatic arm_in_check_case(bit arm, int frames);
    LaneFrame wide;
    LaneFrame held;
    LaneFrame next;
    bit [31:0] status;
    bit [31:0] drained;
    bit [31:0] size;
    bit [31:0] pixels;
    int command_edge;

    $display("case: command during the column check with a frame start queued, arm %0d, step of %0d frames", arm,
             frames);
    set_limits(1000, 0, 0, 'hFFFFFF, 0, 'hFFFFFF);
    write_register(DRAINED_FRAMES, '0);
    command(1'b1, 1, frames);
    wide = random_frame(1, MAX_COLUMNS, 1, 1, 999);
    held = random_frame(1, 16, 2, 1, 999);
    held.lines[1].pixels[5] = 10'd1023;
    next = random_frame(1, 24, 3, 1, 999);
    send(wide);
    send(held);
    command_delay = 34;
    command(arm, 1, 1);
    command_edge = last_command_cycle;
    $display("cycle %0d: frame end at edge %0d, next frame start at edge %0d, command at edge %0d", cycle,
             wide.end_edge, held.start_edge, command_edge);
    if (held.start_edge <= wide.end_edge || held.start_edge > command_edge - 2)
      fail($sformatf("frame start at edge %0d, not queued before the command at edge %0d", held.start_edge, command_edge));
    if (held.start_dropped !== arm) fail("bench prediction of the queued frame start differs from the case");

    // Held frame through, the next one not yet sent
    wait_quiet();
    read_register(STATUS, status);
    read_register(DRAINED_FRAMES, drained);
    $display("cycle %0d: after the queued frame: STATUS %08h, DRAINED_FRAMES %0d", cycle, status, drained);
    if (status[1:0] !== (arm ? 2'd1 : 2'd0))
      fail($sformatf("STATUS state %0d after the queued frame, expected %0d", status[1:0], arm ? 1 : 0));
    if (drained !== (arm ? 32'd0 : 32'd1))
      fail($sformatf("DRAINED_FRAMES %0d after the queued frame, expected %0d", drained, arm ? 0 : 1));
    check_register(STATUS);
    check_register(DRAINED_FRAMES);

    // Next frame begins the step, or is drained
    send(next);
    wait_quiet();
    wait_verdict();
    read_register(STATUS, status);
    read_register(DRAINED_FRAMES, drained);
    read_register(FRAME_SIZE, size);
    read_register(PIXEL_COUNT, pixels);
    $display("cycle %0d: after the next frame: STATUS %08h, DRAINED_FRAMES %0d, FRAME_SIZE %08h, PIXEL_COUNT %0d", cycle,
             status, drained, size, pixels);
    if (status[1:0] !== 2'd0) fail($sformatf("STATUS state %0d after the next frame", status[1:0]));
    if (drained !== (arm ? 32'd0 : 32'd2))
      fail($sformatf("DRAINED_FRAMES %0d after the next frame, expected %0d", drained, arm ? 0 : 2));
    if (arm) begin
      if (status[15:12] !== BIN_PASS || status[16] !== 1'b0)
        fail($sformatf("STATUS %08h: the step's verdict is not a pass over the next frame", status));
      if (size !== {3'd0, 13'd3, 5'd0, 11'd12}) fail($sformatf("FRAME_SIZE %08h, expected 3 lines of 12 pairs", size));
      if (pixels !== 32'd72) fail($sformatf("PIXEL_COUNT %0d, expected the next frame's 72", pixels));
    end else if (status[16] !== 1'b1) begin
      fail($sformatf("STATUS %08h: the step is not aborted", status));
    end
    check_lane(1'b1);
  endtask

  // An arming command at each edge around two frame starts of an idle lane's site. Frame starts
  // sampled up to L-2 are drained, those at L-1 to L+1 dropped, and the first at L+2 or later
  // begins the step.
  task automatic arm_boundary_case();
    LaneFrame sent[4];
    LaneFrame chosen;
    int command_edge;
    int drained;
    bit [31:0] read_drained;
    bit [31:0] size;
    bit [31:0] pixels;
    int expected_pixels;
    string placing;

    $display("case: arming command at each edge around two frame starts");
    set_limits('h3FF, 0, 'hFFFFFF, 'hFFFFFF, 0, 'hFFFFFF);
    for (int delay = 0; delay < BOUNDARY_DELAYS; delay++) begin
      write_register(DRAINED_FRAMES, '0);
      sent[0] = random_frame(2, 8, 1);
      sent[1] = new_frame(2);
      sent[2] = random_frame(2, 8, 2);
      sent[3] = random_frame(2, 12, 3);
      foreach (sent[k]) send(sent[k]);
      command_delay = delay;
      command(1'b1, 2, 1);
      command_edge = last_command_cycle;
      if (command_edge - sent[0].end_edge != delay)
        fail($sformatf("command %0d edges after the frame end, meant %0d", command_edge - sent[0].end_edge, delay));
      wait_quiet();
      wait_verdict();

      // Expect the first frame start at L+2 or later to begin the step
      chosen = null;
      drained = 0;
      placing = "";
      foreach (sent[k]) begin
        if (sent[k].start_edge >= command_edge) placing = {placing, $sformatf(" L+%0d", sent[k].start_edge - command_edge)};
        else placing = {placing, $sformatf(" L-%0d", command_edge - sent[k].start_edge)};
        if (sent[k].start_edge <= command_edge - 2) drained++;
        else if (sent[k].start_edge >= command_edge + 2 && chosen == null) chosen = sent[k];
        else if (chosen != null) drained++;
      end
      if (chosen == null) begin
        fail($sformatf("delay %0d: no frame start at L+2 or later", delay));
        continue;
      end
      expected_pixels = 0;
      foreach (chosen.lines[l]) expected_pixels += chosen.lines[l].pixels.size();
      read_register(DRAINED_FRAMES, read_drained);
      read_register(FRAME_SIZE, size);
      read_register(PIXEL_COUNT, pixels);
      $display("cycle %0d: delay %0d, frame starts at%s: step over %0d lines, %0d drained", cycle, delay, placing,
               size[28:16], read_drained);
      if (read_drained !== 32'(drained))
        fail($sformatf("delay %0d: DRAINED_FRAMES %0d, expected %0d", delay, read_drained, drained));
      if (size !== {3'd0, 13'(chosen.lines.size()), 5'd0, 11'(chosen.lines[0].pixels.size() / 2)}
          || pixels !== 32'(expected_pixels))
        fail($sformatf("delay %0d: FRAME_SIZE %08h, PIXEL_COUNT %0d, expected the frame of %0d lines", delay, size, pixels,
                       chosen.lines.size()));
      check_lane(1'b1);
    end
  endtask

  function automatic LaneFrame copy_frame(LaneFrame frame);
    LaneFrame copy;
    pixel_queue_t pixels;
    copy = new_frame(frame.site);
    foreach (frame.lines[l]) begin
      pixels = frame.lines[l].pixels;
      add_line(copy, pixels, frame.lines[l].error);
    end
    copy.end_error = frame.end_error;
    copy.error = frame.error;
    return copy;
  endfunction

  // One step over a set of frames at full rate, the stream starting three edges after the command,
  // with or without back-to-back column-sum reads while it streams
  task automatic timing_pass(const ref LaneFrame frames[$], input bit reads, ref int changes[$], ref int verdicts[$]);
    int first_request;
    wait_quiet();
    wait_requests();
    stream_start_cycle = 32'h7FFF_FFFF;
    foreach (frames[k]) send(copy_frame(frames[k]));
    command(1'b1, 0, frames.size());
    record_origin = last_command_cycle;
    stream_start_cycle = record_origin + 2;
    ready_changes.delete();
    verdict_edges.delete();
    ready_seen = pix_ready;
    recording = 1'b1;
    first_request = requests_posted;
    while (sending != null || frame_queue.size() > 0) begin
      if (reads && requests_posted - requests_done < 2) post_request(1'b0, COLUMN_SUM + rng.range(0, MAX_COLUMNS - 1), '0, 1'b0);
      @(negedge core_clk);
    end
    wait_requests();
    wait_quiet();
    wait_verdict();
    wait_cycles(8);
    recording = 1'b0;
    stream_start_cycle = -1;
    changes = ready_changes;
    verdicts = verdict_edges;
    $display("cycle %0d: pass %0d: %0d column-sum reads, %0d pix_ready changes, verdict at edge L+%0d", cycle,
             reads + 1, requests_posted - first_request, changes.size(), (verdicts.size() > 0) ? verdicts[0] : -1);
    if (reads && requests_posted - first_request == 0) fail("no column-sum read met the stream");
    check_lane();
  endtask

  // Column-sum reads must not move the lane's work: the same stream and command with and without
  // reads give the same pix_ready changes and verdict cycle
  task automatic read_timing_case();
    LaneFrame frames[$];
    int plain_changes[$];
    int plain_verdicts[$];
    int read_changes[$];
    int read_verdicts[$];
    int count;

    $display("case: the same stream with and without back-to-back column-sum reads");
    set_limits(1000, 0, 0, 'hFFFFFF, 0, 'hFFFFFF);
    frames.push_back(random_frame(0, MAX_COLUMNS, 1, 0, 999));
    frames[0].lines[0].pixels[rng.range(0, MAX_COLUMNS - 1)] = 10'd1023;
    frames.push_back(random_frame(0, MAX_COLUMNS, 1, 0, 999));
    frames.push_back(random_frame(0, 252, 8, 0, 999));
    frames.push_back(random_frame(0, MAX_COLUMNS, 3, 0, 999));
    timing_pass(frames, 1'b0, plain_changes, plain_verdicts);
    timing_pass(frames, 1'b1, read_changes, read_verdicts);

    if (plain_verdicts.size() != 1 || read_verdicts.size() != 1)
      fail($sformatf("%0d and %0d verdicts, expected one in each pass", plain_verdicts.size(), read_verdicts.size()));
    else if (read_verdicts[0] != plain_verdicts[0])
      fail($sformatf("verdict at edge L+%0d with reads, L+%0d without", read_verdicts[0], plain_verdicts[0]));
    count = (plain_changes.size() < read_changes.size()) ? plain_changes.size() : read_changes.size();
    for (int k = 0; k < count; k++) begin
      if (read_changes[k] != plain_changes[k]) begin
        fail($sformatf("pix_ready change %0d at edge L+%0d with reads, L+%0d without", k, read_changes[k],
                       plain_changes[k]));
        break;
      end
    end
    if (read_changes.size() != plain_changes.size())
      fail($sformatf("%0d pix_ready changes with reads, %0d without", read_changes.size(), plain_changes.size()));
  endtask

  // Reads of a column in bank 0 while lines of two pairs, in banks 0 and 1, stream at one event a
  // cycle, so that bank 0 is free only where the lane leaves it free of its own accord
  task automatic read_gap_case();
    LaneFrame frame;
    bit [31:0] value;
    int start;
    int reads;
    int longest;

    $display("case: column-sum reads of bank 0 while lines of 4 pixels stream");
    set_limits('h3FF, 0, 'hFFFFFF, 'hFFFFFF, 0, 'hFFFFFF);
    command(1'b1, 3, 1);
    frame = random_frame(3, 4, GAP_LINES);
    send(frame);
    wait_cycles(64);
    start = cycle;
    reads = 0;
    longest = 0;
    while (cycle - start < GAP_READS_UNTIL && sending != null) begin
      read_register(COLUMN_SUM + reads % 2, value);
      reads++;
      if (last_ack_wait > longest) longest = last_ack_wait;
      if (reads % 100 == 0) $display("cycle %0d: %0d reads, longest wait %0d cycles", cycle, reads, longest);
    end
    if (sending == null) fail("the stream ended before the reads did");
    wait_quiet();
    wait_verdict();
    $display("cycle %0d: %0d reads of columns 0 and 1, longest wait %0d cycles (limit %0d); %0d events in %0d edges",
             cycle, reads, longest, SUM_ACK_LIMIT, frame.event_edges.size(),
             frame.event_edges[frame.event_edges.size() - 1] - frame.event_edges[0] + 1);
    if (longest > SUM_ACK_LIMIT) fail($sformatf("longest column-sum read wait %0d cycles", longest));
    check_lane(1'b1);
  endtask

  task automatic test_arming();
    arm_in_check_case(1'b1, 1);
    arm_in_check_case(1'b1, 2);
    arm_in_check_case(1'b0, 2);
    arm_boundary_case();
  endtask

  // Start-up
  task automatic start_up();
    model = new();
    lane = model.lanes[0];
    rng = new(32'h51A7_0001);
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 10_000_000;
    last_command_cycle = -1000;
    last_pair_cycle = -1000;
    last_end_cycle = -1000;
    last_verdict_cycle = -1000;
    command_delay = -1;
    command_due = -1000;
    #1;
    edge_zero = 32'h3FFF_FFFF;
    assert_reset();
    wait_cycles(5);
    release_reset();
    wait_cycles(8);
    $display("cycle %0d: out of reset, test %s", cycle, test_name);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "histogram";
    start_up();
    case (test_name)
      "histogram": test_histogram();
      "control": test_control();
      "arming": test_arming();
      "read_timing": read_timing_case();
      "read_gap": read_gap_case();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    if (request_open || requests_done != requests_posted) fail("register requests left open");
    if (model.expected_verdicts() != 0) fail($sformatf("%0d verdicts never arrived", model.expected_verdicts()));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
