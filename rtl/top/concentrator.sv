// Okanagan-TDC top level
module concentrator
  import okanagan_pkg::*;
(
  // Receive interface
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic [15:0]            rx_valid,
  input  logic [127:0]           rx_data,

  // Core clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Register port
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // Sequencer port
  input  logic                   seq_cmd_valid,
  input  logic [15:0]            seq_cmd,
  output logic                   seq_bin_valid,
  output logic [15:0]            seq_bin,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_reset_n;
  logic rx_reset_n;
  logic core_reset_rx_n;
  logic rx_reset_core_n;
  logic write_reset_n;
  logic read_reset_n;

  // Sites
  logic         site_valid [SITES];
  logic [1:0]   site_kind [SITES];
  logic [19:0]  site_data [SITES];
  logic [11:0]  site_line [SITES];
  logic [10:0]  site_pair [SITES];
  logic         site_error [SITES];
  logic         site_ready [SITES];
  logic [SITES-1:0] count_frame;
  logic [SITES-1:0] count_line;
  logic [SITES-1:0] count_corrected;
  logic [SITES-1:0] count_header_error;
  logic [SITES-1:0] count_crc_error;
  logic [SITES-1:0] count_overflow;
  logic [SITES-1:0] count_range_error;
  logic [SITES-1:0] count_drained;

  // Lane ports
  logic         pix_valid [LANES];
  logic         pix_ready [LANES];
  logic [1:0]   pix_site [LANES];
  logic [1:0]   pix_kind [LANES];
  logic [19:0]  pix_data [LANES];
  logic [11:0]  pix_line [LANES];
  logic [10:0]  pix_pair [LANES];
  logic         pix_error [LANES];
  logic         step_valid [LANES];
  logic         step_arm [LANES];
  logic [1:0]   step_site [LANES];
  logic [3:0]   step_frames [LANES];
  logic         verdict_valid [LANES];
  logic [3:0]   verdict_code [LANES];
  logic         cfg_valid [LANES];
  logic         cfg_write [LANES];
  logic [11:0]  cfg_addr [LANES];
  logic [31:0]  cfg_wdata [LANES];
  logic         cfg_ack [LANES];
  logic [31:0]  cfg_rdata [LANES];
  logic [1:0]   lane_site [LANES];
  logic         step_select [LANES];

  // Sequencer traffic
  logic        command_taken;
  logic [15:0] command;

  // Each domain's own reset
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_n)
  );

  // Copies into the other domain. The core reset holds the write side of every buffer empty, and
  // the receive reset empties the read side.
  reset_sync u_core_reset_rx (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_rx_n)
  );

  reset_sync u_rx_reset_core (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_core_n)
  );

  assign write_reset_n = rx_reset_n && core_reset_rx_n;
  assign read_reset_n = core_reset_n && rx_reset_core_n;

  // Receive and parse paths, byte 4l+s being lane l of site s
  site_front_end u_site0 (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_reset_n),
    .write_rst_n        (write_reset_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .read_rst_n         (read_reset_n),
    .rx_reset_core_n    (rx_reset_core_n),
    .scan_en            (scan_en),
    .lane_valid         ({rx_valid[12], rx_valid[8], rx_valid[4], rx_valid[0]}),
    .lane_data          ({rx_data[103:96], rx_data[71:64], rx_data[39:32], rx_data[7:0]}),
    .event_valid        (site_valid[0]),
    .event_kind         (site_kind[0]),
    .event_data         (site_data[0]),
    .event_line         (site_line[0]),
    .event_pair         (site_pair[0]),
    .event_error        (site_error[0]),
    .event_ready        (site_ready[0]),
    .count_frame        (count_frame[0]),
    .count_line         (count_line[0]),
    .count_corrected    (count_corrected[0]),
    .count_header_error (count_header_error[0]),
    .count_crc_error    (count_crc_error[0]),
    .count_overflow     (count_overflow[0]),
    .count_range_error  (count_range_error[0])
  );

  site_front_end u_site1 (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_reset_n),
    .write_rst_n        (write_reset_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .read_rst_n         (read_reset_n),
    .rx_reset_core_n    (rx_reset_core_n),
    .scan_en            (scan_en),
    .lane_valid         ({rx_valid[13], rx_valid[9], rx_valid[5], rx_valid[1]}),
    .lane_data          ({rx_data[111:104], rx_data[79:72], rx_data[47:40], rx_data[15:8]}),
    .event_valid        (site_valid[1]),
    .event_kind         (site_kind[1]),
    .event_data         (site_data[1]),
    .event_line         (site_line[1]),
    .event_pair         (site_pair[1]),
    .event_error        (site_error[1]),
    .event_ready        (site_ready[1]),
    .count_frame        (count_frame[1]),
    .count_line         (count_line[1]),
    .count_corrected    (count_corrected[1]),
    .count_header_error (count_header_error[1]),
    .count_crc_error    (count_crc_error[1]),
    .count_overflow     (count_overflow[1]),
    .count_range_error  (count_range_error[1])
  );

  site_front_end u_site2 (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_reset_n),
    .write_rst_n        (write_reset_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .read_rst_n         (read_reset_n),
    .rx_reset_core_n    (rx_reset_core_n),
    .scan_en            (scan_en),
    .lane_valid         ({rx_valid[14], rx_valid[10], rx_valid[6], rx_valid[2]}),
    .lane_data          ({rx_data[119:112], rx_data[87:80], rx_data[55:48], rx_data[23:16]}),
    .event_valid        (site_valid[2]),
    .event_kind         (site_kind[2]),
    .event_data         (site_data[2]),
    .event_line         (site_line[2]),
    .event_pair         (site_pair[2]),
    .event_error        (site_error[2]),
    .event_ready        (site_ready[2]),
    .count_frame        (count_frame[2]),
    .count_line         (count_line[2]),
    .count_corrected    (count_corrected[2]),
    .count_header_error (count_header_error[2]),
    .count_crc_error    (count_crc_error[2]),
    .count_overflow     (count_overflow[2]),
    .count_range_error  (count_range_error[2])
  );

  site_front_end u_site3 (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_reset_n),
    .write_rst_n        (write_reset_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .read_rst_n         (read_reset_n),
    .rx_reset_core_n    (rx_reset_core_n),
    .scan_en            (scan_en),
    .lane_valid         ({rx_valid[15], rx_valid[11], rx_valid[7], rx_valid[3]}),
    .lane_data          ({rx_data[127:120], rx_data[95:88], rx_data[63:56], rx_data[31:24]}),
    .event_valid        (site_valid[3]),
    .event_kind         (site_kind[3]),
    .event_data         (site_data[3]),
    .event_line         (site_line[3]),
    .event_pair         (site_pair[3]),
    .event_error        (site_error[3]),
    .event_ready        (site_ready[3]),
    .count_frame        (count_frame[3]),
    .count_line         (count_line[3]),
    .count_corrected    (count_corrected[3]),
    .count_header_error (count_header_error[3]),
    .count_crc_error    (count_crc_error[3]),
    .count_overflow     (count_overflow[3]),
    .count_range_error  (count_range_error[3])
  );

  pixel_crossbar u_crossbar (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .site_valid    (site_valid),
    .site_kind     (site_kind),
    .site_data     (site_data),
    .site_line     (site_line),
    .site_pair     (site_pair),
    .site_error    (site_error),
    .site_ready    (site_ready),
    .select_load   (step_select),
    .select_site   (step_site),
    .lane_site     (lane_site),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_site      (pix_site),
    .pix_kind      (pix_kind),
    .pix_data      (pix_data),
    .pix_line      (pix_line),
    .pix_pair      (pix_pair),
    .pix_error     (pix_error),
    .drained_frame (count_drained)
  );

  register_block u_register_block (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .count_frame        (count_frame),
    .count_line         (count_line),
    .count_corrected    (count_corrected),
    .count_header_error (count_header_error),
    .count_crc_error    (count_crc_error),
    .count_overflow     (count_overflow),
    .count_range_error  (count_range_error),
    .count_drained      (count_drained),
    .command_taken      (command_taken),
    .command            (command),
    .bin_valid          (seq_bin_valid),
    .bin                (seq_bin)
  );

  step_path u_step_path (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .seq_cmd_valid (seq_cmd_valid),
    .seq_cmd       (seq_cmd),
    .command_taken (command_taken),
    .command       (command),
    .step_valid    (step_valid),
    .step_arm      (step_arm),
    .step_site     (step_site),
    .step_frames   (step_frames)
  );

  bin_merge u_bin_merge (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .seq_cmd_valid (seq_cmd_valid),
    .command_taken (command_taken),
    .verdict_valid (verdict_valid),
    .verdict_code  (verdict_code),
    .lane_site     (lane_site),
    .seq_bin_valid (seq_bin_valid),
    .seq_bin       (seq_bin)
  );

  // Crossbar selection follows the armed lanes when the command leaves the spine register
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      step_select[n] = step_valid[n] && step_arm[n];
    end
  end

  // Statistics lanes, lane n on crossbar output n
  stats_lane u_lane0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*0 +: 4]),
    .scan_out      (scan_out[4*0 +: 4]),
    .pix_valid     (pix_valid[0]),
    .pix_ready     (pix_ready[0]),
    .pix_site      (pix_site[0]),
    .pix_kind      (pix_kind[0]),
    .pix_data      (pix_data[0]),
    .pix_line      (pix_line[0]),
    .pix_pair      (pix_pair[0]),
    .pix_error     (pix_error[0]),
    .step_valid    (step_valid[0]),
    .step_arm      (step_arm[0]),
    .step_site     (step_site[0]),
    .step_frames   (step_frames[0]),
    .verdict_valid (verdict_valid[0]),
    .verdict_code  (verdict_code[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0])
  );

  stats_lane u_lane1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*1 +: 4]),
    .scan_out      (scan_out[4*1 +: 4]),
    .pix_valid     (pix_valid[1]),
    .pix_ready     (pix_ready[1]),
    .pix_site      (pix_site[1]),
    .pix_kind      (pix_kind[1]),
    .pix_data      (pix_data[1]),
    .pix_line      (pix_line[1]),
    .pix_pair      (pix_pair[1]),
    .pix_error     (pix_error[1]),
    .step_valid    (step_valid[1]),
    .step_arm      (step_arm[1]),
    .step_site     (step_site[1]),
    .step_frames   (step_frames[1]),
    .verdict_valid (verdict_valid[1]),
    .verdict_code  (verdict_code[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1])
  );

  stats_lane u_lane2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*2 +: 4]),
    .scan_out      (scan_out[4*2 +: 4]),
    .pix_valid     (pix_valid[2]),
    .pix_ready     (pix_ready[2]),
    .pix_site      (pix_site[2]),
    .pix_kind      (pix_kind[2]),
    .pix_data      (pix_data[2]),
    .pix_line      (pix_line[2]),
    .pix_pair      (pix_pair[2]),
    .pix_error     (pix_error[2]),
    .step_valid    (step_valid[2]),
    .step_arm      (step_arm[2]),
    .step_site     (step_site[2]),
    .step_frames   (step_frames[2]),
    .verdict_valid (verdict_valid[2]),
    .verdict_code  (verdict_code[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2])
  );

  stats_lane u_lane3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*3 +: 4]),
    .scan_out      (scan_out[4*3 +: 4]),
    .pix_valid     (pix_valid[3]),
    .pix_ready     (pix_ready[3]),
    .pix_site      (pix_site[3]),
    .pix_kind      (pix_kind[3]),
    .pix_data      (pix_data[3]),
    .pix_line      (pix_line[3]),
    .pix_pair      (pix_pair[3]),
    .pix_error     (pix_error[3]),
    .step_valid    (step_valid[3]),
    .step_arm      (step_arm[3]),
    .step_site     (step_site[3]),
    .step_frames   (step_frames[3]),
    .verdict_valid (verdict_valid[3]),
    .verdict_code  (verdict_code[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3])
  );

  // The top's own chains are stitched in layout
  logic unused_top_scan_in;

  assign unused_top_scan_in = ^scan_in[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule
