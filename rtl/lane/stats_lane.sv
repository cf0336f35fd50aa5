// Statistics lane
module stats_lane
  import okanagan_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  // Pixel stream from the crossbar
  input  logic                        pix_valid,
  output logic                        pix_ready,
  input  logic [1:0]                  pix_site,
  input  logic [1:0]                  pix_kind,
  input  logic [19:0]                 pix_data,
  input  logic [11:0]                 pix_line,
  input  logic [10:0]                 pix_pair,
  input  logic                        pix_error,

  // Step command
  input  logic                        step_valid,
  input  logic                        step_arm,
  input  logic [1:0]                  step_site,
  input  logic [3:0]                  step_frames,

  // Verdict
  output logic                        verdict_valid,
  output logic [3:0]                  verdict_code,

  // Configuration bus
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [11:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata
);

  // Assertions disable on rst_n, which lint counts as a synchronous use of the reset.
  /* verilator lint_off SYNCASYNCNET */
  logic        rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        lane_clk;
  logic        root_enable;

  logic        pix_valid_q;
  logic [47:0] pix_event_q;
  logic        step_valid_q;
  logic        step_arm_q;
  logic [1:0]  step_site_q;
  logic [3:0]  step_frames_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [11:0] cfg_addr_q;
  logic [23:0] cfg_wdata_q;

  logic        head_valid;
  logic [47:0] head_event;
  logic        head_pop;
  logic        queue_flush;
  logic [1:0]  head_site;
  logic [1:0]  head_kind;
  logic [19:0] head_data;
  logic [11:0] head_line;
  logic [10:0] head_pair;
  logic        head_error;

  logic        pair_valid;
  logic [19:0] pair_data;
  logic [11:0] pair_line;
  logic [9:0]  pair_index;
  logic        pair_first_line;
  logic        step_begin;
  logic [3:0]  frame_index;

  logic [3:0]  bank_busy;
  logic        check_start;
  logic [10:0] check_pairs;
  logic        check_cancel;
  logic        check_done;
  logic        check_low;
  logic        check_high;
  logic        column_fail_valid;
  logic [2:0]  column_fail_cause;
  logic [10:0] column_fail_column;
  logic [23:0] column_fail_sum;
  logic [3:0]  column_fail_count;
  logic        sum_read_start;
  logic [10:0] sum_read_column;
  logic        sum_read_valid;
  logic [23:0] sum_read_data;

  logic        limit_copy;
  logic        limit_write;
  logic [2:0]  limit_write_index;
  logic [23:0] limit_write_data;
  logic [9:0]  hot_threshold;
  logic [9:0]  dead_threshold;
  logic [23:0] hot_limit;
  logic [23:0] dead_limit;
  logic [23:0] column_min;
  logic [23:0] column_max;

  logic [23:0] hot_count;
  logic [23:0] dead_count;
  logic [23:0] pixel_count;
  logic [15:0] fail_count;
  logic        log_clear;
  logic [1:0]  fail_number;
  logic [2:0]  fail0_cause;
  logic [10:0] fail0_column;
  logic [9:0]  fail0_value;
  logic [2:0]  fail1_cause;
  logic [10:0] fail1_column;
  logic [9:0]  fail1_value;
  logic [11:0] fail_line;

  logic        histogram_read;
  logic [5:0]  histogram_bin;
  logic [23:0] histogram_data;
  logic        fail_read;
  logic [2:0]  fail_entry;
  logic        fail_second;
  logic [31:0] fail_data;
  logic        limit_read;
  logic [3:0]  limit_index;
  logic [23:0] limit_data;

  logic        queue_busy;
  logic        control_busy;
  logic        column_busy;
  logic        histogram_busy;
  logic        defect_busy;
  logic        log_busy;

  // Reset
  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Port registers on the free-running clock
  lane_ports u_ports (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .pix_valid     (pix_valid),
    .pix_site      (pix_site),
    .pix_kind      (pix_kind),
    .pix_data      (pix_data),
    .pix_line      (pix_line),
    .pix_pair      (pix_pair),
    .pix_error     (pix_error),
    .pix_valid_q   (pix_valid_q),
    .pix_event_q   (pix_event_q),
    .step_valid    (step_valid),
    .step_arm      (step_arm),
    .step_site     (step_site),
    .step_frames   (step_frames),
    .step_valid_q  (step_valid_q),
    .step_arm_q    (step_arm_q),
    .step_site_q   (step_site_q),
    .step_frames_q (step_frames_q),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata[23:0]),
    .cfg_valid_q   (cfg_valid_q),
    .cfg_write_q   (cfg_write_q),
    .cfg_addr_q    (cfg_addr_q),
    .cfg_wdata_q   (cfg_wdata_q)
  );

  // Root clock gate
  // The lane clock runs while an event, command or register access waits at a port register
  // or any unit still has work in flight.
  assign root_enable = pix_valid_q || step_valid_q || cfg_valid_q
                    || queue_busy || control_busy || column_busy || histogram_busy || defect_busy || log_busy;

  clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Event queue
  event_queue #(
    .WIDTH (48),
    .DEPTH (8)
  ) u_queue (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .write_valid (pix_valid_q),
    .write_data  (pix_event_q),
    .head_valid  (head_valid),
    .head_data   (head_event),
    .pop         (head_pop),
    .flush       (queue_flush),
    .ready       (pix_ready),
    .busy        (queue_busy)
  );

  assign {head_site, head_kind, head_data, head_line, head_pair, head_error} = head_event;

  // Control
  lane_control u_control (
    .clk               (lane_clk),
    .rst_n             (rst_n),
    .step_valid        (step_valid_q),
    .step_arm          (step_arm_q),
    .step_site         (step_site_q),
    .step_frames       (step_frames_q),
    .head_valid        (head_valid),
    .head_site         (head_site),
    .head_kind         (head_kind),
    .head_data         (head_data),
    .head_line         (head_line),
    .head_pair         (head_pair),
    .head_error        (head_error),
    .head_pop          (head_pop),
    .queue_flush       (queue_flush),
    .pair_valid        (pair_valid),
    .pair_data         (pair_data),
    .pair_line         (pair_line),
    .pair_index        (pair_index),
    .pair_first_line   (pair_first_line),
    .step_begin        (step_begin),
    .frame_index       (frame_index),
    .bank_busy         (bank_busy),
    .check_start       (check_start),
    .check_pairs       (check_pairs),
    .check_cancel      (check_cancel),
    .check_done        (check_done),
    .check_low         (check_low),
    .check_high        (check_high),
    .sum_read_start    (sum_read_start),
    .sum_read_column   (sum_read_column),
    .sum_read_valid    (sum_read_valid),
    .sum_read_data     (sum_read_data),
    .limit_copy        (limit_copy),
    .limit_write       (limit_write),
    .limit_write_index (limit_write_index),
    .limit_write_data  (limit_write_data),
    .hot_limit         (hot_limit),
    .dead_limit        (dead_limit),
    .hot_count         (hot_count),
    .dead_count        (dead_count),
    .pixel_count       (pixel_count),
    .fail_count        (fail_count),
    .histogram_read    (histogram_read),
    .histogram_bin     (histogram_bin),
    .histogram_data    (histogram_data),
    .fail_read         (fail_read),
    .fail_entry        (fail_entry),
    .fail_second       (fail_second),
    .fail_data         (fail_data),
    .limit_read        (limit_read),
    .limit_index       (limit_index),
    .limit_data        (limit_data),
    .cfg_valid         (cfg_valid_q),
    .cfg_write         (cfg_write_q),
    .cfg_addr          (cfg_addr_q),
    .cfg_wdata         (cfg_wdata_q),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .verdict_valid     (verdict_valid),
    .verdict_code      (verdict_code),
    .busy              (control_busy)
  );

  // Limits
  lane_limits u_limits (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .write_enable   (limit_write),
    .write_index    (limit_write_index),
    .write_data     (limit_write_data),
    .copy           (limit_copy),
    .hot_threshold  (hot_threshold),
    .dead_threshold (dead_threshold),
    .hot_limit      (hot_limit),
    .dead_limit     (dead_limit),
    .column_min     (column_min),
    .column_max     (column_max),
    .read_enable    (limit_read),
    .read_index     (limit_index),
    .read_data      (limit_data)
  );

  // Column sums
  column_sum u_column_sum (
    .clk                (lane_clk),
    .rst_n              (rst_n),
    .pair_valid         (pair_valid),
    .pair_index         (pair_index),
    .pair_data          (pair_data),
    .pair_first_line    (pair_first_line),
    .bank_busy          (bank_busy),
    .check_start        (check_start),
    .check_pairs        (check_pairs),
    .check_cancel       (check_cancel),
    .column_min         (column_min),
    .column_max         (column_max),
    .check_done         (check_done),
    .check_low          (check_low),
    .check_high         (check_high),
    .column_fail_valid  (column_fail_valid),
    .column_fail_cause  (column_fail_cause),
    .column_fail_column (column_fail_column),
    .column_fail_sum    (column_fail_sum),
    .column_fail_count  (column_fail_count),
    .sum_read_start     (sum_read_start),
    .sum_read_column    (sum_read_column),
    .sum_read_valid     (sum_read_valid),
    .sum_read_data      (sum_read_data),
    .busy               (column_busy)
  );

  // Histogram
  histogram u_histogram (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .clear       (step_begin),
    .read_enable (histogram_read),
    .read_bin    (histogram_bin),
    .read_count  (histogram_data),
    .busy        (histogram_busy)
  );

  // Hot and dead pixels
  defect_counter u_defects (
    .clk            (lane_clk),
    .rst_n          (rst_n),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_line      (pair_line),
    .pair_index     (pair_index),
    .clear          (step_begin),
    .hot_threshold  (hot_threshold),
    .dead_threshold (dead_threshold),
    .hot_count      (hot_count),
    .dead_count     (dead_count),
    .pixel_count    (pixel_count),
    .log_clear      (log_clear),
    .fail_number    (fail_number),
    .fail0_cause    (fail0_cause),
    .fail0_column   (fail0_column),
    .fail0_value    (fail0_value),
    .fail1_cause    (fail1_cause),
    .fail1_column   (fail1_column),
    .fail1_value    (fail1_value),
    .fail_line      (fail_line),
    .busy           (defect_busy)
  );

  // Fail log
  fail_log u_fail_log (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .clear         (log_clear),
    .frame_index   (frame_index),
    .fail_number   (fail_number),
    .fail0_cause   (fail0_cause),
    .fail0_column  (fail0_column),
    .fail0_value   (fail0_value),
    .fail1_cause   (fail1_cause),
    .fail1_column  (fail1_column),
    .fail1_value   (fail1_value),
    .fail_line     (fail_line),
    .column_valid  (column_fail_valid),
    .column_cause  (column_fail_cause),
    .column_column (column_fail_column),
    .column_sum    (column_fail_sum),
    .column_count  (column_fail_count),
    .read_enable   (fail_read),
    .read_entry    (fail_entry),
    .read_second   (fail_second),
    .read_data     (fail_data),
    .fail_count    (fail_count),
    .busy          (log_busy)
  );

  // No lane register is wider than 24 bits.
  logic unused_wdata;
  assign unused_wdata = ^cfg_wdata[31:24];

  // Scan chains are stitched in layout.
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
