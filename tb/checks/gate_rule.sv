// Root gate checks, bound to every lane and site
bind stats_lane lane_gate_check u_gate_check (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .pix_valid     (pix_valid),
  .step_valid    (step_valid),
  .step_arm      (step_arm),
  .cfg_valid     (cfg_valid),
  .cfg_ack       (cfg_ack),
  .verdict_valid (verdict_valid),
  .gate_enable   (u_root_gate.enable)
);

bind site_front_end site_gate_check u_gate_check (
  .rx_clk          (rx_clk),
  .rx_rst_n        (rx_rst_n),
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .rx_reset_core_n (rx_reset_core_n),
  .lane_valid      (lane_valid),
  .event_valid     (event_valid),
  .count_events    ({count_frame, count_line, count_corrected, count_header_error,
                     count_crc_error, count_overflow, count_range_error}),
  .rx_enable       (u_rx_gate.enable),
  .core_enable     (u_core_gate.enable)
);
