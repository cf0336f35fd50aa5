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

  // A frame as the lane receives it, with the flag of its frame-end event
  class LaneFrame extends FrameRecord;
    bit end_error;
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
    return cycle - last_pair_cycle > QUIET_CYCLES && cycle - last_end_cycle > CHECK_CYCLES;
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
    // A pix_ready seen at E2 may let a transfer through at E3, the first that the lane takes
    if (core_rst_n !== 1'b1 || cycle <= edge_zero + 1) begin
      if (pix_ready !== 1'b0) fail("pix_ready high in reset");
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
    end

    if (cfg_ack === 1'b1) begin
      if (ack_before) fail("cfg_ack longer than one cycle");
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
    send = ready_before && !in_reset() && !stream_hold && (gap_percent == 0 || rng.range(1, 100) > gap_percent);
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
    case (send_phase)
      0: begin
        frame_start_taken(sending);
        send_phase = (sending.lines.size() == 0) ? 3 : ((sending.lines[0].pixels.size() == 0) ? 2 : 1);
      end
      1: begin
        pair_taken(event_word[43:24]);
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
        clear_partial();
        last_end_cycle = cycle;
        // Release a held command a set number of edges after this frame end
        if (command_delay >= 0) begin
          command_due = cycle + command_delay;
          command_delay = -1;
        end
        model.frame_close(sending);
        sending = null;
      end
    endcase
    pix_valid = 1'b1;
    {pix_site, pix_kind, pix_data, pix_line, pix_pair, pix_error} = event_word;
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
    model.command(command_queue.pop_front());
    commands_sent++;
    step_valid = 1'b1;
    last_command_cycle = cycle + 1;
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
    command_queue.delete();
    request_write.delete();
    request_offset.delete();
    request_data.delete();
    request_check.delete();
    requests_done = requests_posted;
    ready_before = 1'b0;
    request_open = 1'b0;
  endtask

  // Returns the bench cycle of edge E0
  task automatic release_reset();
    @(posedge core_clk);
    edge_zero = cycle;
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    accept_cycle = edge_zero + 3;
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

  // Transfers driven for edge E1 or E2 after a release are ignored, and those for E3 are taken
  task automatic reset_release_case(int ignored_edge);
    int offset;
    offset = (ignored_edge == 1) ? HOT_THRESHOLD : DEAD_THRESHOLD;
    $display("case: reset release, transfers at E%0d ignored and at E3 taken", ignored_edge);
    wait_quiet();
    wait_requests();
    @(negedge core_clk);
    direct = 1'b1;
    {pix_valid, step_valid, cfg_valid} = '0;
    #(core_period / 8.0);
    assert_reset();
    wait_cycles(4);
    release_reset();
    for (int e = 1; e <= 2; e++) begin
      @(negedge core_clk);
      {step_valid, step_arm, step_site, step_frames} = {1'b0, 7'(rng.next())};
      {cfg_valid, cfg_write, cfg_addr, cfg_wdata} = {1'b0, 1'(rng.next()), 12'(rng.next()), rng.next()};
      if (e == ignored_edge) begin
        {step_valid, step_arm, step_site, step_frames} = {1'b1, 1'b1, 2'd2, 4'd0};
        {cfg_valid, cfg_write, cfg_addr, cfg_wdata} = {1'b1, 1'b1, 12'(offset), 32'h155};
      end
    end
    @(posedge core_clk);
    if (cycle != edge_zero + 2) fail($sformatf("reset case out of step at cycle %0d", cycle));
    if (ignored_edge == 2) command_queue.push_back(command_word(1'b1, 3, 1));
    post_request(1'b0, offset, '0, 1'b1);
    direct = 1'b0;
    wait_requests();
    if (requests_done == 0 || cycle > edge_zero + 3 + ACK_LIMIT) fail("request at E3 not answered in time");
    wait_cycles(10);
    check_register(STATUS);
    check_register(ACTIVE_BASE + (offset - HOT_THRESHOLD));
    if (ignored_edge == 2) begin
      send(random_frame(2, 16, 2));
      send(random_frame(3, 16, 3));
      wait_quiet();
      wait_verdict();
    end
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

      // Hold the count and the log to the groups before the command
      counted = groups_before_command(groups, delay);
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
    release_reset();
    wait_cycles(4);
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
