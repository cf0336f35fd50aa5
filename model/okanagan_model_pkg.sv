// Okanagan-TDC reference model
package okanagan_model_pkg;
  import okanagan_pkg::*;
  import csi2_pkg::*;

  // Site counter offsets
  localparam int SITE_FRAMES = 0;
  localparam int SITE_LINES = 1;
  localparam int SITE_CORRECTED = 2;
  localparam int SITE_HEADER_ERRORS = 3;
  localparam int SITE_CRC_ERRORS = 4;
  localparam int SITE_OVERFLOWS = 5;
  localparam int SITE_RANGE_ERRORS = 6;
  localparam int SITE_DRAINED = 7;

  // Lane register offsets
  localparam int HOT_THRESHOLD = 'h000;
  localparam int DEAD_THRESHOLD = 'h001;
  localparam int HOT_LIMIT = 'h002;
  localparam int DEAD_LIMIT = 'h003;
  localparam int COLUMN_MIN = 'h004;
  localparam int COLUMN_MAX = 'h005;
  localparam int ACTIVE_BASE = 'h008;
  localparam int STATUS = 'h010;
  localparam int HOT_COUNT = 'h011;
  localparam int DEAD_COUNT = 'h012;
  localparam int PIXEL_COUNT = 'h013;
  localparam int DRAINED_FRAMES = 'h014;
  localparam int FAIL_COUNT = 'h015;
  localparam int FRAME_SIZE = 'h016;
  localparam int FAIL_ENTRY = 'h020;
  localparam int HISTOGRAM = 'h040;
  localparam int COLUMN_SUM = 'h800;

  localparam bit [31:0] ID_VALUE = 32'h5444_4303;
  localparam bit [15:0] SITE_BINS = 16'h0005;
  localparam int COUNT_MAX = 24'hFF_FFFF;
  localparam int COUNTER_MAX = 16'hFFFF;

  // Model lane states
  localparam int LANE_IDLE = 0;
  localparam int LANE_ARMED = 1;
  localparam int LANE_RUNNING = 2;
  localparam int LANE_FINISHED = 3;

  function automatic int saturate(int value, int limit);
    return (value > limit) ? limit : value;
  endfunction

  // Histogram bin of a pixel value
  function automatic int histogram_bin(int value);
    return (value * HIST_BINS) >> 10;
  endfunction

  // Column-check groups that count before a command
  // Group g reaches the fail register 9 + g edges after the lane samples the frame end, and a
  // command sampled at the step port clears that register from the next edge, so a command up to
  // this many edges after the frame end counts no group.
  localparam int ABORT_GROUP_OFFSET = 8;

  function automatic int groups_before_command(int groups, int delay);
    if (delay <= ABORT_GROUP_OFFSET) return 0;
    return saturate(delay - ABORT_GROUP_OFFSET, groups);
  endfunction

  function automatic bit [23:0] limit_reset(int offset);
    case (offset)
      HOT_THRESHOLD: return 24'h3FF;
      DEAD_THRESHOLD: return 24'h000;
      COLUMN_MIN: return 24'h000;
      default: return 24'hFF_FFFF;
    endcase
  endfunction

  function automatic bit [23:0] limit_mask(int offset);
    return (offset <= DEAD_THRESHOLD) ? 24'h3FF : 24'hFF_FFFF;
  endfunction

  // Random numbers, the same in every simulator
  class Rng;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction
  endclass

  class LineRecord;
    int number;
    pixel_queue_t pixels;
    bit error;
  endclass

  class FrameRecord;
    int site;
    int index;
    LineRecord lines[$];
    bit error;
    bit closed;
    // set where an overflow or a receive reset makes the delivered pixels unknown
    bit unknown;
    int owner_lane[$];
    int owner_step[$];
  endclass

  // Packet parser and unpacker of one site
  class SiteParser;
    int site;
    FrameRecord open_frame;
    int frames_opened;
    int line_number;
    int first_word_count;
    int counter[8];
    bit counter_known[8];
    int event_kind[$];
    FrameRecord event_frame[$];

    function new(int site_index);
      site = site_index;
      reset();
    endfunction

    function void reset();
      open_frame = null;
      line_number = 0;
      first_word_count = -1;
      for (int k = 0; k < 8; k++) begin
        counter[k] = 0;
        counter_known[k] = 1'b1;
      end
    endfunction

    function void count(int k);
      if (counter[k] < COUNTER_MAX) counter[k]++;
    endfunction

    function void close_frame(bit error);
      if (open_frame == null) return;
      open_frame.error |= error;
      open_frame.closed = 1'b1;
      event_kind.push_back(1);
      event_frame.push_back(open_frame);
      open_frame = null;
    endfunction

    function void open_new_frame();
      FrameRecord frame;
      close_frame(1'b1);
      frame = new();
      frame.site = site;
      frame.index = frames_opened++;
      open_frame = frame;
      line_number = 0;
      first_word_count = -1;
      count(SITE_FRAMES);
      event_kind.push_back(0);
      event_frame.push_back(frame);
    endfunction

    // Mark the open frame as cut by an overflow or a receive reset
    function void lose_frame(bit close);
      if (open_frame == null) return;
      open_frame.unknown = 1'b1;
      open_frame.error = 1'b1;
      counter_known[SITE_LINES] = 1'b0;
      if (close) close_frame(1'b1);
    endfunction

    // Parse one burst as the de-skew logic delivers it
    function void parse(const ref byte_queue_t burst);
      bit [23:0] data;
      int header_status;
      bit [5:0] data_type;
      int word_count;
      int available;
      bit line_error;
      bit range_error;
      LineRecord line;
      byte_queue_t payload;
      bit [15:0] crc;
      pixel_queue_t pixels;

      if (burst.size() < 4) return;
      header_status = check_header({burst[3], burst[2], burst[1], burst[0]}, data);
      if (header_status == 2) begin
        count(SITE_HEADER_ERRORS);
        if (open_frame != null) open_frame.error = 1'b1;
        return;
      end
      if (header_status == 1) count(SITE_CORRECTED);

      // skip other virtual channels and unknown types
      if (data[7:6] != 2'd0) return;
      data_type = data[5:0];
      word_count = int'(data[23:8]);
      if (data_type == DT_FRAME_START) begin
        open_new_frame();
        return;
      end
      if (data_type == DT_FRAME_END) begin
        close_frame(1'b0);
        return;
      end
      if (data_type != DT_RAW10) return;
      if (open_frame == null) return;

      // line of the open frame
      count(SITE_LINES);
      line = new();
      line.number = line_number++;
      if (line.number == 0) first_word_count = word_count;
      line_error = 1'b0;
      range_error = 1'b0;
      available = burst.size() - 4;
      if (word_count == 0 || word_count % 5 != 0 || word_count != first_word_count || line.number >= MAX_LINES) begin
        range_error = 1'b1;
      end else begin
        // a line over 2,048 columns is judged by its header, whatever the burst delivers
        range_error = word_count > MAX_COLUMNS * 5 / 4;
        payload.delete();
        for (int i = 0; i < word_count && i < available; i++) payload.push_back(burst[4 + i]);
        if (available < word_count + 2) begin
          line_error = 1'b1;
        end else begin
          crc = {burst[5 + word_count], burst[4 + word_count]};
          if (crc != payload_crc(payload)) line_error = 1'b1;
        end
        for (int g = 0; g + 5 <= payload.size(); g += 5) begin
          for (int j = 0; j < 4; j++) begin
            if (line.pixels.size() < MAX_COLUMNS) line.pixels.push_back({payload[g + j], payload[g + 4][2 * j +: 2]});
          end
        end
      end

      // count a range error alone, else a bad or missing CRC
      if (range_error) count(SITE_RANGE_ERRORS);
      else if (line_error) count(SITE_CRC_ERRORS);
      line.error = line_error | range_error;
      open_frame.lines.push_back(line);
      if (line.error) open_frame.error = 1'b1;
    endfunction
  endclass

  // One statistics lane
  class LaneModel;
    int index;
    int state;
    int selection;
    bit [23:0] shadow[6];
    bit [23:0] active[6];
    int step_id;
    int step_site;
    int step_frames;
    int frames_started;
    int frames_done;
    bit step_link_error;
    bit step_column_low;
    bit step_column_high;
    int own_code;

    // statistics of the step
    int histogram[HIST_BINS];
    int hot_count;
    int dead_count;
    int pixel_count;
    int fail_count;
    bit [31:0] fail_a[8];
    bit [31:0] fail_b[8];
    int fail_entries;
    int column_sum[MAX_COLUMNS];
    bit column_known[MAX_COLUMNS];
    int frame_pairs;
    int frame_lines;
    bit frame_size_known;
    bit stats_known;

    // status fields and whether each is predictable
    int status_state;
    bit status_state_known;
    int status_site;
    bit status_site_known;
    int status_frames;
    bit status_frames_known;
    int status_code;
    bit status_code_known;
    bit status_aborted;
    bit status_aborted_known;

    int drained;
    bit drained_known;

    function new(int lane_index);
      index = lane_index;
      reset();
    endfunction

    function void reset();
      state = LANE_IDLE;
      selection = index;
      for (int k = 0; k < 6; k++) begin
        shadow[k] = limit_reset(k);
        active[k] = limit_reset(k);
      end
      step_id = -1;
      step_site = 0;
      step_frames = 0;
      frames_started = 0;
      frames_done = 0;
      clear_statistics();
      for (int c = 0; c < MAX_COLUMNS; c++) column_known[c] = 1'b0;
      frame_pairs = 0;
      frame_lines = 0;
      frame_size_known = 1'b1;
      status_state = 0;
      status_site = 0;
      status_frames = 0;
      status_code = 0;
      status_aborted = 1'b0;
      status_state_known = 1'b1;
      status_site_known = 1'b1;
      status_frames_known = 1'b1;
      status_code_known = 1'b1;
      status_aborted_known = 1'b1;
      drained = 0;
      drained_known = 1'b1;
    endfunction

    function void clear_statistics();
      foreach (histogram[b]) histogram[b] = 0;
      hot_count = 0;
      dead_count = 0;
      pixel_count = 0;
      fail_count = 0;
      fail_entries = 0;
      for (int e = 0; e < 8; e++) begin
        fail_a[e] = '0;
        fail_b[e] = '0;
      end
      stats_known = 1'b1;
      step_link_error = 1'b0;
      step_column_low = 1'b0;
      step_column_high = 1'b0;
    endfunction

    function void log_event(bit [2:0] cause, int frame, int line, int column, int value, int columns);
      if (fail_entries >= 8) return;
      fail_a[fail_entries] = {1'b1, cause, 4'(frame), 12'(line), 1'b0, 11'(column)};
      fail_b[fail_entries] = {4'd0, 4'(columns), 24'(value)};
      fail_entries++;
    endfunction

    function void begin_step();
      state = LANE_RUNNING;
      clear_statistics();
      frames_started = 1;
      frames_done = 0;
      status_state = 2;
      status_state_known = 1'b1;
      status_site = step_site;
      status_site_known = 1'b1;
      status_frames = 0;
      status_frames_known = 1'b1;
      status_aborted_known = 1'b0;
    endfunction

    function void process_frame(FrameRecord frame);
      int frame_in_step;
      int value;
      int columns;
      int low_count;
      int failing;
      int first_failing;
      bit [2:0] cause;
      bit default_columns;

      frame_in_step = frames_done;
      frames_done++;
      status_frames = frames_done;
      step_link_error |= frame.error;
      default_columns = (active[COLUMN_MIN] == 0) && (active[COLUMN_MAX] == 24'hFF_FFFF);
      for (int c = 0; c < MAX_COLUMNS; c++) column_known[c] = 1'b0;
      if (frame.unknown) begin
        stats_known = 1'b0;
        frame_size_known = 1'b0;
        return;
      end

      // pixels in stream order
      foreach (frame.lines[l]) begin
        foreach (frame.lines[l].pixels[c]) begin
          value = int'(frame.lines[l].pixels[c]);
          pixel_count = saturate(pixel_count + 1, COUNT_MAX);
          histogram[(value * HIST_BINS) >> 10] = saturate(histogram[(value * HIST_BINS) >> 10] + 1, COUNT_MAX);
          if (value >= int'(active[HOT_THRESHOLD][9:0])) hot_count = saturate(hot_count + 1, COUNT_MAX);
          if (value <= int'(active[DEAD_THRESHOLD][9:0])) dead_count = saturate(dead_count + 1, COUNT_MAX);
          if (value >= int'(active[HOT_THRESHOLD][9:0])) begin
            fail_count = saturate(fail_count + 1, COUNTER_MAX);
            log_event(3'd1, frame_in_step, frame.lines[l].number, c, value, 0);
          end else if (value <= int'(active[DEAD_THRESHOLD][9:0])) begin
            fail_count = saturate(fail_count + 1, COUNTER_MAX);
            log_event(3'd2, frame_in_step, frame.lines[l].number, c, value, 0);
          end
          if (l == 0) column_sum[c] = value;
          else column_sum[c] = column_sum[c] + value;
        end
      end

      // frame size and column sums
      frame_pairs = (frame.lines.size() > 0) ? frame.lines[0].pixels.size() / 2 : 0;
      frame_lines = frame.lines.size();
      frame_size_known = !frame.error;
      columns = 2 * frame_pairs;
      if (!frame.error) begin
        for (int c = 0; c < columns; c++) column_known[c] = 1'b1;
      end else if (!default_columns) begin
        // the check of an errored frame compares undefined sums
        stats_known = 1'b0;
        return;
      end else begin
        return;
      end

      // column check, eight columns a group
      for (int g = 0; g < columns; g += 8) begin
        failing = 0;
        first_failing = -1;
        cause = 3'd0;
        for (int c = g; c < g + 8 && c < columns; c++) begin
          if (column_sum[c] < int'(active[COLUMN_MIN]) || column_sum[c] > int'(active[COLUMN_MAX])) begin
            failing++;
            if (column_sum[c] < int'(active[COLUMN_MIN])) step_column_low = 1'b1;
            if (column_sum[c] > int'(active[COLUMN_MAX])) step_column_high = 1'b1;
            if (first_failing < 0) begin
              first_failing = c;
              cause = (column_sum[c] < int'(active[COLUMN_MIN])) ? 3'd3 : 3'd4;
            end
          end
        end
        if (failing > 0) begin
          fail_count = saturate(fail_count + failing, COUNTER_MAX);
          log_event(cause, frame_in_step, 0, first_failing, column_sum[first_failing], failing);
        end
      end
    endfunction

    function int verdict_code();
      if (step_link_error) return int'(BIN_LINK_ERROR);
      if (step_column_high) return int'(BIN_COLUMN_HIGH);
      if (step_column_low) return int'(BIN_COLUMN_LOW);
      if (hot_count > int'(active[HOT_LIMIT])) return int'(BIN_HOT);
      if (dead_count > int'(active[DEAD_LIMIT])) return int'(BIN_DEAD);
      return int'(BIN_PASS);
    endfunction

    // Expected lane register value and the mask of its predictable bits
    function bit [31:0] predict(int offset, output bit [31:0] value);
      value = '0;
      if (offset <= COLUMN_MAX) begin
        value = {8'd0, shadow[offset]};
        return '1;
      end
      if (offset >= ACTIVE_BASE && offset <= ACTIVE_BASE + 5) begin
        value = {8'd0, active[offset - ACTIVE_BASE]};
        return '1;
      end
      if (offset == STATUS) begin
        bit [31:0] mask;
        mask = {15'h7FFF, 1'b0, 4'h0, 3'h7, 5'h00, 2'b00, 2'b00};
        value[1:0] = 2'(status_state);
        value[3:2] = 2'(status_site);
        value[8:4] = 5'(status_frames);
        value[15:12] = 4'(status_code);
        value[16] = status_aborted;
        if (status_state_known) mask[1:0] = 2'b11;
        if (status_site_known) mask[3:2] = 2'b11;
        if (status_frames_known) mask[8:4] = 5'h1F;
        if (status_code_known) mask[15:12] = 4'hF;
        if (status_aborted_known) mask[16] = 1'b1;
        return mask;
      end
      if (offset == DRAINED_FRAMES) begin
        value = 32'(drained);
        return drained_known ? '1 : '0;
      end
      if (offset == FRAME_SIZE) begin
        value = {3'd0, 13'(frame_lines), 5'd0, 11'(frame_pairs)};
        return frame_size_known ? '1 : '0;
      end
      if (offset >= COLUMN_SUM && offset < COLUMN_SUM + MAX_COLUMNS) begin
        value = 32'(column_sum[offset - COLUMN_SUM]);
        return column_known[offset - COLUMN_SUM] ? '1 : '0;
      end
      if (offset >= HISTOGRAM && offset < HISTOGRAM + HIST_BINS) begin
        value = 32'(histogram[offset - HISTOGRAM]);
        return stats_known ? '1 : '0;
      end
      if (offset >= FAIL_ENTRY && offset < FAIL_ENTRY + 16) begin
        value = (offset % 2 == 0) ? fail_a[(offset - FAIL_ENTRY) / 2] : fail_b[(offset - FAIL_ENTRY) / 2];
        return stats_known ? '1 : '0;
      end
      case (offset)
        HOT_COUNT: value = 32'(hot_count);
        DEAD_COUNT: value = 32'(dead_count);
        PIXEL_COUNT: value = 32'(pixel_count);
        FAIL_COUNT: value = 32'(fail_count);
        default: return '1;
      endcase
      return stats_known ? '1 : '0;
    endfunction
  endclass

  // The concentrator as seen at its ports
  class ConcentratorModel;
    SiteParser parsers[SITES];
    LaneModel lanes[LANES];
    bit [3:0] overflow;
    bit [3:0] overflow_known;
    bit [16:0] last_command;
    bit [15:0] last_bin;
    bit [15:0] site_bins;
    int site_bins_edge;
    bit [19:0] site_bins_due[int];
    int next_step;
    int group_remaining[int];
    int group_code[int];
    int expected_code[SITES][$];
    int expected_step[SITES][$];
    int verdicts_seen;

    function new();
      for (int s = 0; s < SITES; s++) parsers[s] = new(s);
      for (int n = 0; n < LANES; n++) lanes[n] = new(n);
      next_step = 0;
      core_reset();
    endfunction

    function void core_reset();
      for (int s = 0; s < SITES; s++) begin
        parsers[s].reset();
        parsers[s].event_kind.delete();
        parsers[s].event_frame.delete();
        expected_code[s].delete();
        expected_step[s].delete();
      end
      for (int n = 0; n < LANES; n++) begin
        lanes[n].reset();
        lanes[n].selection = n;
      end
      overflow = '0;
      overflow_known = '1;
      last_command = '0;
      last_bin = '0;
      site_bins = '0;
      site_bins_edge = -1;
      site_bins_due.delete();
      group_remaining.delete();
      group_code.delete();
    endfunction

    // Receive reset: every open frame closes with an error
    function void receive_reset();
      for (int s = 0; s < SITES; s++) begin
        parsers[s].lose_frame(1'b1);
        handle_events(s);
      end
    endfunction

    // Overflow on a site: the open frame closes early and its pixels are unknown
    // The marker closes the open frame with an error, and the rest of its bursts find no
    // open frame
    function void overflow_expected(int site);
      parsers[site].lose_frame(1'b1);
      handle_events(site);
      parsers[site].counter_known[SITE_OVERFLOWS] = 1'b0;
      overflow[site] = 1'b1;
    endfunction

    function void deliver_burst(int site, const ref byte_queue_t burst);
      parsers[site].parse(burst);
      handle_events(site);
    endfunction

    function void handle_events(int site);
      while (parsers[site].event_kind.size() > 0) begin
        int kind;
        FrameRecord frame;
        kind = parsers[site].event_kind.pop_front();
        frame = parsers[site].event_frame.pop_front();
        if (kind == 0) frame_open(site, frame);
        else frame_close(frame);
      end
    endfunction

    function void frame_open(int site, FrameRecord frame);
      bit selected;
      selected = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        if (lanes[n].selection != site) continue;
        selected = 1'b1;
        case (lanes[n].state)
          LANE_ARMED: begin
            lanes[n].begin_step();
            frame.owner_lane.push_back(n);
            frame.owner_step.push_back(lanes[n].step_id);
          end
          LANE_RUNNING: begin
            if (lanes[n].frames_started < lanes[n].step_frames) begin
              lanes[n].frames_started++;
              frame.owner_lane.push_back(n);
              frame.owner_step.push_back(lanes[n].step_id);
            end
          end
          default: lanes[n].drained = saturate(lanes[n].drained + 1, COUNTER_MAX);
        endcase
      end
      if (!selected) parsers[site].count(SITE_DRAINED);
    endfunction

    function void frame_close(FrameRecord frame);
      foreach (frame.owner_lane[i]) begin
        LaneModel lane;
        lane = lanes[frame.owner_lane[i]];
        if (lane.step_id != frame.owner_step[i] || lane.state != LANE_RUNNING) continue;
        lane.process_frame(frame);
        if (lane.frames_done == lane.step_frames) finish_lane(lane);
      end
    endfunction

    function void finish_lane(LaneModel lane);
      int key;
      lane.own_code = lane.verdict_code();
      lane.state = LANE_FINISHED;
      lane.status_state_known = 1'b0;
      lane.status_frames_known = 1'b0;
      key = lane.step_id * 4 + lane.step_site;
      group_remaining[key] = group_remaining[key] - 1;
      if (lane.own_code > group_code[key]) group_code[key] = lane.own_code;
      if (group_remaining[key] == 0) begin
        expected_code[lane.step_site].push_back(group_code[key]);
        expected_step[lane.step_site].push_back(lane.step_id);
      end
    endfunction

    function void command(bit [15:0] value);
      int frames;
      int step;
      last_command = {1'b1, value};
      step = next_step++;
      frames = int'(value[3:0]) + 1;

      // abort every step whose verdict has not appeared
      for (int s = 0; s < SITES; s++) begin
        expected_code[s].delete();
        expected_step[s].delete();
      end
      for (int n = 0; n < LANES; n++) begin
        LaneModel lane;
        lane = lanes[n];
        case (lane.state)
          LANE_ARMED: begin
            lane.status_aborted = 1'b1;
            lane.status_aborted_known = 1'b1;
            lane.status_site_known = 1'b0;
            lane.status_frames_known = 1'b0;
          end
          LANE_RUNNING: begin
            lane.status_aborted = 1'b1;
            lane.status_aborted_known = 1'b1;
            lane.stats_known = 1'b0;
            lane.frame_size_known = 1'b0;
            for (int c = 0; c < MAX_COLUMNS; c++) lane.column_known[c] = 1'b0;
            lane.status_frames_known = 1'b0;
          end
          LANE_FINISHED: begin
            // the verdict may already be on its way and is then discarded
            lane.stats_known = 1'b0;
            lane.frame_size_known = 1'b0;
            for (int c = 0; c < MAX_COLUMNS; c++) lane.column_known[c] = 1'b0;
            lane.status_aborted_known = 1'b0;
            lane.status_frames_known = 1'b0;
            lane.status_code_known = 1'b0;
          end
          default: ;
        endcase
        lane.state = LANE_IDLE;
        lane.status_state = 0;
        lane.status_state_known = 1'b1;
      end

      // arm the lanes in the mask
      for (int n = 0; n < LANES; n++) begin
        int site;
        int key;
        if (!value[4 + n]) continue;
        site = int'(value[8 + 2 * n +: 2]);
        lanes[n].state = LANE_ARMED;
        lanes[n].selection = site;
        lanes[n].step_site = site;
        lanes[n].step_frames = frames;
        lanes[n].step_id = step;
        lanes[n].active = lanes[n].shadow;
        lanes[n].status_state = 1;
        lanes[n].status_aborted_known = 1'b0;
        lanes[n].status_site_known = 1'b0;
        lanes[n].status_frames_known = 1'b0;
        key = step * 4 + site;
        if (!group_remaining.exists(key)) begin
          group_remaining[key] = 0;
          group_code[key] = 0;
        end
        group_remaining[key] = group_remaining[key] + 1;
      end
    endfunction

    // Check one bin word; returns the number of mismatches
    function int bin_word(bit [15:0] word, output string message);
      int errors;
      errors = 0;
      message = "";
      last_bin = word;
      verdicts_seen++;
      if (word == 0) begin
        message = "bin word without a verdict";
        return 1;
      end
      for (int s = 0; s < SITES; s++) begin
        int code;
        int step;
        code = int'(word[4 * s +: 4]);
        if (code == 0) continue;
        if (expected_code[s].size() == 0) begin
          message = {message, $sformatf(" site %0d: unexpected code %0d;", s, code)};
          errors++;
          continue;
        end
        step = expected_step[s].pop_front();
        if (expected_code[s].pop_front() != code) begin
          message = {message, $sformatf(" site %0d: code %0d, expected %0d;", s, code, group_code[step * 4 + s])};
          errors++;
        end
        for (int n = 0; n < LANES; n++) begin
          if (lanes[n].step_id != step || lanes[n].step_site != s || lanes[n].state != LANE_FINISHED) continue;
          lanes[n].state = LANE_IDLE;
          lanes[n].status_state = 0;
          lanes[n].status_state_known = 1'b1;
          lanes[n].status_site = s;
          lanes[n].status_site_known = 1'b1;
          lanes[n].status_frames = lanes[n].step_frames;
          lanes[n].status_frames_known = 1'b1;
          lanes[n].status_code = lanes[n].own_code;
          lanes[n].status_code_known = 1'b1;
          lanes[n].status_aborted = 1'b0;
          lanes[n].status_aborted_known = 1'b1;
        end
      end
      return errors;
    endfunction

    // SITE_BINS takes the codes of a word sampled at edge B at B+1, and a write taken at edge W
    // clears the fields of the sites in its mask at W+1. Each due entry holds the clear mask over
    // the word of that edge.
    function void site_bins_word(int sampled, bit [15:0] word);
      bit [19:0] due;
      due = site_bins_due.exists(sampled + 1) ? site_bins_due[sampled + 1] : '0;
      due[15:0] = word;
      site_bins_due[sampled + 1] = due;
      site_bins_fold(sampled - 16);
    endfunction

    function void site_bins_clear(int taken, bit [3:0] mask);
      bit [19:0] due;
      due = site_bins_due.exists(taken + 1) ? site_bins_due[taken + 1] : '0;
      due[19:16] = mask;
      site_bins_due[taken + 1] = due;
      site_bins_fold(taken - 16);
    endfunction

    // A new code wins over a clear of its site at the same edge
    function bit [15:0] site_bins_update(bit [15:0] value, bit [19:0] due);
      for (int s = 0; s < SITES; s++) if (due[16 + s]) value[4 * s +: 4] = '0;
      for (int s = 0; s < SITES; s++) if (due[4 * s +: 4] != 0) value[4 * s +: 4] = due[4 * s +: 4];
      return value;
    endfunction

    // Fold the entries due up to an edge into the stored fields, well behind any request still open
    function void site_bins_fold(int last);
      int due_edges[$];
      foreach (site_bins_due[e]) if (e <= last) due_edges.push_back(e);
      foreach (due_edges[i]) begin
        site_bins = site_bins_update(site_bins, site_bins_due[due_edges[i]]);
        site_bins_edge = due_edges[i];
        site_bins_due.delete(due_edges[i]);
      end
    endfunction

    // Fields as they stand after an edge
    function bit [15:0] site_bins_after(int at);
      bit [15:0] value;
      if (at < site_bins_edge) $fatal(1, "SITE_BINS asked for edge %0d, folded up to %0d", at, site_bins_edge);
      value = site_bins;
      foreach (site_bins_due[e]) if (e <= at) value = site_bins_update(value, site_bins_due[e]);
      return value;
    endfunction

    function int pending_verdicts();
      int count;
      count = 0;
      for (int s = 0; s < SITES; s++) count += expected_code[s].size();
      for (int n = 0; n < LANES; n++) if (lanes[n].state == LANE_ARMED || lanes[n].state == LANE_RUNNING) count++;
      return count;
    endfunction

    function int expected_verdicts();
      int count;
      count = 0;
      for (int s = 0; s < SITES; s++) count += expected_code[s].size();
      return count;
    endfunction

    // Expected register value and the mask of its predictable bits, for a request taken at an edge
    function bit [31:0] predict(bit [15:0] address, output bit [31:0] value, input int taken = 0);
      int offset;
      value = '0;
      offset = int'(address[11:0]);
      if (address[15:12] == 4'd0) begin
        case (offset)
          'h000: value = ID_VALUE;
          'h001: value = {16'd0, 4'(SITES), 4'(LANES), 8'(HIST_BINS)};
          'h002: begin
            value = {28'd0, overflow};
            return {28'd0, overflow_known};
          end
          'h003: value = {15'd0, last_command};
          'h004: value = {16'd0, last_bin};
          'h005: value = {16'd0, site_bins_after(taken)};
          default: begin
            if (offset >= 'h010 && offset < 'h010 + 8 * SITES) begin
              value = 32'(parsers[(offset - 'h010) / 8].counter[offset % 8]);
              return parsers[(offset - 'h010) / 8].counter_known[offset % 8] ? '1 : '0;
            end
          end
        endcase
        return '1;
      end
      if (address[15:12] <= 4'(LANES)) return lanes[address[15:12] - 1].predict(offset, value);
      return '1;
    endfunction

    // Register write, taken when it is acknowledged. SITE_BINS also needs the edge at which the
    // request was taken.
    function void write(bit [15:0] address, bit [31:0] data, input int taken = 0);
      int offset;
      offset = int'(address[11:0]);
      if (address[15:12] == 4'd0) begin
        if (offset == 'h002) overflow = overflow & ~data[3:0];
        if (offset == 'h005) site_bins_clear(taken, data[3:0]);
        if (offset >= 'h010 && offset < 'h010 + 8 * SITES) begin
          parsers[(offset - 'h010) / 8].counter[offset % 8] = 0;
          parsers[(offset - 'h010) / 8].counter_known[offset % 8] = 1'b1;
        end
        return;
      end
      if (address[15:12] > 4'(LANES)) return;
      if (offset <= COLUMN_MAX) lanes[address[15:12] - 1].shadow[offset] = data[23:0] & limit_mask(offset);
      if (offset == DRAINED_FRAMES) begin
        lanes[address[15:12] - 1].drained = 0;
        lanes[address[15:12] - 1].drained_known = 1'b1;
      end
    endfunction
  endclass

endpackage
