// Lane control
module lane_control
  import okanagan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Step command
  input  logic        step_valid,
  input  logic        step_arm,
  input  logic [1:0]  step_site,
  input  logic [3:0]  step_frames,

  // Event queue head
  input  logic        head_valid,
  input  logic [1:0]  head_site,
  input  logic [1:0]  head_kind,
  input  logic [19:0] head_data,
  input  logic [11:0] head_line,
  input  logic [10:0] head_pair,
  input  logic        head_error,
  output logic        head_pop,
  output logic        queue_flush,

  // Issued pairs
  output logic        pair_valid,
  output logic [19:0] pair_data,
  output logic [11:0] pair_line,
  output logic [9:0]  pair_index,
  output logic        pair_first_line,
  output logic        step_begin,
  output logic [3:0]  frame_index,

  // Column sums
  input  logic [3:0]  bank_busy,
  output logic        check_start,
  output logic [10:0] check_pairs,
  output logic        check_cancel,
  input  logic        check_done,
  input  logic        check_low,
  input  logic        check_high,
  output logic        sum_read_start,
  output logic [10:0] sum_read_column,
  input  logic        sum_read_valid,
  input  logic [23:0] sum_read_data,

  // Limits
  output logic        limit_copy,
  output logic        limit_write,
  output logic [2:0]  limit_write_index,
  output logic [23:0] limit_write_data,
  input  logic [23:0] hot_limit,
  input  logic [23:0] dead_limit,

  // Statistics
  input  logic [23:0] hot_count,
  input  logic [23:0] dead_count,
  input  logic [23:0] pixel_count,
  input  logic [15:0] fail_count,

  // Unit register reads
  output logic        histogram_read,
  output logic [5:0]  histogram_bin,
  input  logic [23:0] histogram_data,
  output logic        fail_read,
  output logic [2:0]  fail_entry,
  output logic        fail_second,
  input  logic [31:0] fail_data,
  output logic        limit_read,
  output logic [3:0]  limit_index,
  input  logic [23:0] limit_data,

  // Configuration bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [23:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Verdict
  output logic        verdict_valid,
  output logic [3:0]  verdict_code,

  output logic        busy
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_RUNNING = 2'd2;
  localparam logic [1:0] STATE_CHECKING = 2'd3;

  // The bin merge drops a verdict that this lane launched up to six edges before it sees a command,
  // so such a step also counts as aborted.
  localparam logic [2:0] VERDICT_DROP_WINDOW = 3'd6;

  localparam logic [3:0] OFFSET_STATUS = 4'h0;
  localparam logic [3:0] OFFSET_HOT_COUNT = 4'h1;
  localparam logic [3:0] OFFSET_DEAD_COUNT = 4'h2;
  localparam logic [3:0] OFFSET_PIXEL_COUNT = 4'h3;
  localparam logic [3:0] OFFSET_DRAINED_FRAMES = 4'h4;
  localparam logic [3:0] OFFSET_FAIL_COUNT = 4'h5;
  localparam logic [3:0] OFFSET_FRAME_SIZE = 4'h6;

  logic [1:0]  state;
  logic [1:0]  site;
  logic [3:0]  last_frame;
  logic [4:0]  frames_done;
  logic        frame_open;
  logic        first_line;
  logic        frame_error;
  logic [10:0] first_pairs;
  logic [12:0] line_count;
  logic [10:0] size_pairs;
  logic [12:0] size_lines;
  logic        step_error;
  logic        step_column_low;
  logic        step_column_high;
  logic        hot_over;
  logic        dead_over;
  logic [3:0]  last_verdict;
  logic        aborted;
  logic [2:0]  verdict_age;
  logic [15:0] drained_frames;
  logic        step_hold;
  logic        line_gap;

  logic        head_own;
  logic        head_is_pair;
  logic        head_is_frame_start;
  logic        head_is_line_end;
  logic        head_is_frame_end;
  logic        take;
  logic        issue;
  logic        begin_step;
  logic        open_frame;
  logic        end_line;
  logic        end_frame;
  logic        drain_frame;
  logic        frame_checked;
  logic        last_checked;
  logic [3:0]  code;

  logic        read_request;
  logic        write_request;
  logic        in_limits;
  logic        in_local;
  logic        in_fail_log;
  logic        in_histogram;
  logic        in_column_sums;
  logic        read_pending;
  logic        sum_waiting;
  logic        select_local;
  logic        select_histogram;
  logic        select_fail;
  logic        select_limits;
  logic [31:0] local_data;
  logic [31:0] local_selected;

  // Decode the queue head
  assign head_own = head_site == site;
  assign head_is_pair = head_kind == EVENT_PAIR;
  assign head_is_frame_start = head_kind == EVENT_FRAME_START;
  assign head_is_line_end = head_kind == EVENT_LINE_END;
  assign head_is_frame_end = head_kind == EVENT_FRAME_END;

  // A step command holds the queue for two edges. At the second, an armed lane drops what its
  // queue holds and the event that its port register passes on, which the crossbar sent before
  // it switched to the command's selections. Every lane armed by one command then holds the same
  // events of its site, from the same edge on.
  assign take = head_valid && !step_valid && !step_hold;
  assign queue_flush = step_hold && state == STATE_ARMED;

  // Hold pairs for one cycle after each line end. Lines of two pairs taken back to back would
  // otherwise keep banks 0 and 1 busy in every cycle and starve a waiting column-sum read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_hold <= 1'b0;
      line_gap <= 1'b0;
    end else begin
      step_hold <= step_valid;
      line_gap <= end_line;
    end
  end

  always_comb begin
    head_pop = 1'b0;
    issue = 1'b0;
    begin_step = 1'b0;
    open_frame = 1'b0;
    end_line = 1'b0;
    end_frame = 1'b0;
    drain_frame = 1'b0;
    if (take) begin
      case (state)
        STATE_IDLE: begin
          head_pop = 1'b1;
          drain_frame = head_is_frame_start;
        end
        STATE_ARMED: begin
          head_pop = 1'b1;
          begin_step = head_own && head_is_frame_start;
        end
        STATE_RUNNING: begin
          if (!head_own) begin
            head_pop = 1'b1;
          end else if (head_is_frame_start) begin
            head_pop = 1'b1;
            open_frame = 1'b1;
          end else if (!frame_open) begin
            head_pop = 1'b1;
          end else if (head_is_pair) begin
            issue = !bank_busy[head_pair[1:0]] && !line_gap;
            head_pop = issue;
          end else if (head_is_line_end) begin
            head_pop = 1'b1;
            end_line = 1'b1;
          end else if (head_is_frame_end) begin
            head_pop = 1'b1;
            end_frame = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign frame_checked = state == STATE_CHECKING && check_done && !step_valid;
  assign last_checked = frame_checked && frames_done[3:0] == last_frame;

  // Step state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      site <= '0;
      last_frame <= '0;
      frames_done <= '0;
    end else if (step_valid) begin
      if (step_arm) begin
        state <= STATE_ARMED;
        site <= step_site;
        last_frame <= step_frames;
        frames_done <= '0;
      end else begin
        state <= STATE_IDLE;
      end
    end else if (begin_step) begin
      state <= STATE_RUNNING;
    end else if (end_frame) begin
      state <= STATE_CHECKING;
    end else if (frame_checked) begin
      frames_done <= frames_done + 1'b1;
      state <= last_checked ? STATE_IDLE : STATE_RUNNING;
    end
  end

  // Frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      first_line <= 1'b0;
      frame_error <= 1'b0;
      first_pairs <= '0;
      line_count <= '0;
    end else if (step_valid) begin
      frame_open <= 1'b0;
    end else if (begin_step || open_frame) begin
      frame_open <= 1'b1;
      first_line <= 1'b1;
      frame_error <= 1'b0;
      first_pairs <= '0;
      line_count <= '0;
    end else if (end_line) begin
      first_line <= 1'b0;
      frame_error <= frame_error || head_error;
      if (first_line) begin
        first_pairs <= head_pair;
      end
      if (line_count != '1) begin
        line_count <= line_count + 1'b1;
      end
    end else if (end_frame) begin
      frame_open <= 1'b0;
    end
  end

  // Record the frame size
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_pairs <= '0;
      size_lines <= '0;
    end else if (end_frame) begin
      size_pairs <= first_pairs;
      size_lines <= line_count;
    end
  end

  // Step results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_error <= 1'b0;
      step_column_low <= 1'b0;
      step_column_high <= 1'b0;
    end else if (begin_step) begin
      step_error <= 1'b0;
      step_column_low <= 1'b0;
      step_column_high <= 1'b0;
    end else begin
      if (end_frame) begin
        step_error <= step_error || frame_error || head_error;
      end
      if (check_low) begin
        step_column_low <= 1'b1;
      end
      if (check_high) begin
        step_column_high <= 1'b1;
      end
    end
  end

  // Compare counts with limits during the check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hot_over <= 1'b0;
      dead_over <= 1'b0;
    end else if (state == STATE_CHECKING) begin
      hot_over <= hot_count > hot_limit;
      dead_over <= dead_count > dead_limit;
    end
  end

  // Choose the verdict
  always_comb begin
    if (step_error) begin
      code = BIN_LINK_ERROR;
    end else if (step_column_high) begin
      code = BIN_COLUMN_HIGH;
    end else if (step_column_low) begin
      code = BIN_COLUMN_LOW;
    end else if (hot_over) begin
      code = BIN_HOT;
    end else if (dead_over) begin
      code = BIN_DEAD;
    end else begin
      code = BIN_PASS;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= last_checked;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_code <= BIN_NONE;
      last_verdict <= BIN_NONE;
    end else if (last_checked) begin
      verdict_code <= code;
      last_verdict <= code;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_age <= '1;
    end else if (last_checked) begin
      verdict_age <= '0;
    end else if (verdict_age != '1) begin
      verdict_age <= verdict_age + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (step_valid) begin
      aborted <= aborted || state != STATE_IDLE || verdict_age < VERDICT_DROP_WINDOW;
    end else if (last_checked) begin
      aborted <= 1'b0;
    end
  end

  // Issued events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      step_begin <= 1'b0;
      check_start <= 1'b0;
    end else begin
      pair_valid <= issue;
      step_begin <= begin_step;
      check_start <= end_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_data <= '0;
      pair_line <= '0;
      pair_index <= '0;
      pair_first_line <= 1'b0;
    end else if (issue) begin
      pair_data <= head_data;
      pair_line <= head_line;
      pair_index <= head_pair[9:0];
      pair_first_line <= first_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pairs <= '0;
    end else if (end_frame) begin
      check_pairs <= first_pairs;
    end
  end

  assign check_cancel = step_valid;
  assign frame_index = frames_done[3:0];
  assign limit_copy = step_valid && step_arm;

  // Register decode
  assign read_request = cfg_valid && !cfg_write;
  assign write_request = cfg_valid && cfg_write;
  assign in_limits = cfg_addr[11:4] == 8'h00;
  assign in_local = cfg_addr[11:4] == 8'h01;
  assign in_fail_log = cfg_addr[11:4] == 8'h02;
  assign in_histogram = cfg_addr[11:6] == 6'h01;
  assign in_column_sums = cfg_addr[11];

  assign limit_write = write_request && in_limits && cfg_addr[3:0] <= 4'h5;
  assign limit_write_index = cfg_addr[2:0];
  assign limit_write_data = cfg_wdata;

  assign limit_read = read_request && in_limits;
  assign limit_index = cfg_addr[3:0];
  assign fail_read = read_request && in_fail_log;
  assign fail_entry = cfg_addr[3:1];
  assign fail_second = cfg_addr[0];
  assign histogram_read = read_request && in_histogram;
  assign histogram_bin = cfg_addr[5:0];
  assign sum_read_start = read_request && in_column_sums;
  assign sum_read_column = cfg_addr[10:0];

  // Count drained frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_frames <= '0;
    end else if (write_request && in_local && cfg_addr[3:0] == OFFSET_DRAINED_FRAMES) begin
      drained_frames <= '0;
    end else if (drain_frame && drained_frames != '1) begin
      drained_frames <= drained_frames + 1'b1;
    end
  end

  // Select a lane register
  always_comb begin
    case (cfg_addr[3:0])
      OFFSET_STATUS: local_data = {15'd0, aborted, last_verdict, 3'd0, frames_done, site, state};
      OFFSET_HOT_COUNT: local_data = 32'(hot_count);
      OFFSET_DEAD_COUNT: local_data = 32'(dead_count);
      OFFSET_PIXEL_COUNT: local_data = 32'(pixel_count);
      OFFSET_DRAINED_FRAMES: local_data = 32'(drained_frames);
      OFFSET_FAIL_COUNT: local_data = 32'(fail_count);
      OFFSET_FRAME_SIZE: local_data = {3'd0, size_lines, 5'd0, size_pairs};
      default: local_data = '0;
    endcase
  end

  // Hold the read for one stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      sum_waiting <= 1'b0;
    end else begin
      read_pending <= read_request && !in_column_sums;
      if (sum_read_start) begin
        sum_waiting <= 1'b1;
      end else if (sum_read_valid) begin
        sum_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_local <= 1'b0;
      select_histogram <= 1'b0;
      select_fail <= 1'b0;
      select_limits <= 1'b0;
      local_selected <= '0;
    end else if (read_request) begin
      select_local <= in_local;
      select_histogram <= in_histogram;
      select_fail <= in_fail_log;
      select_limits <= in_limits;
      local_selected <= in_local ? local_data : '0;
    end
  end

  // Acknowledge
  // A write is acknowledged in the edge that stores it, so the lane already holds it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= write_request || read_pending || (sum_waiting && sum_read_valid);
      if (write_request) begin
        cfg_rdata <= '0;
      end else if (read_pending) begin
        cfg_rdata <= (select_local ? local_selected : '0)
                   | (select_histogram ? 32'(histogram_data) : '0)
                   | (select_fail ? fail_data : '0)
                   | (select_limits ? 32'(limit_data) : '0);
      end else if (sum_waiting && sum_read_valid) begin
        cfg_rdata <= 32'(sum_read_data);
      end
    end
  end

  // The verdict age counts lane clock edges, so the clock runs until it is past the window.
  assign busy = state != STATE_IDLE || step_hold
             || pair_valid || step_begin || check_start
             || read_pending || sum_waiting || cfg_ack || verdict_valid
             || verdict_age < VERDICT_DROP_WINDOW;

  // Register port checks
  assert property (@(posedge clk) disable iff (!rst_n) cfg_valid |-> !read_pending && !sum_waiting)
    else $error("second configuration request before the acknowledge");

endmodule
