// Receive and parse path of one site
module site_front_end (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         write_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         read_rst_n,
  input  logic         rx_reset_core_n,
  input  logic         scan_en,

  // D-PHY lanes of the site
  input  logic [3:0]   lane_valid,
  input  logic [31:0]  lane_data,

  // Pixel events
  output logic         event_valid,
  output logic [1:0]   event_kind,
  output logic [19:0]  event_data,
  output logic [11:0]  event_line,
  output logic [10:0]  event_pair,
  output logic         event_error,
  input  logic         event_ready,

  // Counter events
  output logic         count_frame,
  output logic         count_line,
  output logic         count_corrected,
  output logic         count_header_error,
  output logic         count_crc_error,
  output logic         count_overflow,
  output logic         count_range_error
);

  logic         rx_gated_clk;
  logic         core_gated_clk;
  logic         rx_busy;
  logic         parser_busy;
  logic         unpack_busy;

  logic         word_valid;
  logic         word_first;
  logic         word_last;
  logic [31:0]  word_data;

  logic         entry_valid;
  logic [31:0]  entry_data;
  logic         entry_last;
  logic         entry_overflow;
  logic         entry_ready;

  logic         item_valid;
  logic         item_payload;
  logic [31:0]  item_data;
  logic [2:0]   item_count;
  logic [11:0]  item_line;
  logic         item_line_end;
  logic         item_line_error;
  logic         item_frame_end;
  logic         item_frame_error;
  logic         item_frame_start;
  logic         item_ready;

  // Root clock gates of the site's branches
  clock_gate u_rx_gate (
    .clk         (rx_clk),
    .enable      (rx_busy),
    .test_enable (scan_en),
    .gated_clk   (rx_gated_clk)
  );

  clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (entry_valid || parser_busy || unpack_busy),
    .test_enable (scan_en),
    .gated_clk   (core_gated_clk)
  );

  lane_deskew u_deskew (
    .rx_clk     (rx_clk),
    .gated_clk  (rx_gated_clk),
    .rst_n      (rx_rst_n),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .word_valid (word_valid),
    .word_first (word_first),
    .word_last  (word_last),
    .word_data  (word_data),
    .busy       (rx_busy)
  );

  reorder_buffer u_buffer (
    .write_clk      (rx_gated_clk),
    .write_sync_clk (rx_clk),
    .write_rst_n    (write_rst_n),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_data      (word_data),
    .read_clk       (core_clk),
    .read_rst_n     (read_rst_n),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid),
    .entry_data     (entry_data),
    .entry_last     (entry_last),
    .entry_overflow (entry_overflow),
    .entry_ready    (entry_ready)
  );

  packet_parser u_parser (
    .clk                (core_gated_clk),
    .rst_n              (core_rst_n),
    .rx_reset_n         (rx_reset_core_n),
    .entry_valid        (entry_valid),
    .entry_data         (entry_data),
    .entry_last         (entry_last),
    .entry_overflow     (entry_overflow),
    .entry_ready        (entry_ready),
    .item_valid         (item_valid),
    .item_payload        (item_payload),
    .item_data           (item_data),
    .item_count          (item_count),
    .item_line           (item_line),
    .item_line_end       (item_line_end),
    .item_line_error     (item_line_error),
    .item_frame_end      (item_frame_end),
    .item_frame_error    (item_frame_error),
    .item_frame_start    (item_frame_start),
    .item_ready         (item_ready),
    .count_frame        (count_frame),
    .count_line         (count_line),
    .count_corrected    (count_corrected),
    .count_header_error (count_header_error),
    .count_crc_error    (count_crc_error),
    .count_overflow     (count_overflow),
    .count_range_error  (count_range_error),
    .busy               (parser_busy)
  );

  raw10_unpack u_unpack (
    .clk         (core_gated_clk),
    .rst_n       (core_rst_n),
    .item_valid  (item_valid),
    .item_payload (item_payload),
    .item_data    (item_data),
    .item_count   (item_count),
    .item_line    (item_line),
    .item_line_end (item_line_end),
    .item_line_error (item_line_error),
    .item_frame_end (item_frame_end),
    .item_frame_error (item_frame_error),
    .item_frame_start (item_frame_start),
    .item_ready  (item_ready),
    .event_valid (event_valid),
    .event_kind  (event_kind),
    .event_data  (event_data),
    .event_line  (event_line),
    .event_pair  (event_pair),
    .event_error (event_error),
    .event_ready (event_ready),
    .busy        (unpack_busy)
  );

endmodule
