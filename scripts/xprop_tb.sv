// Four-state reset bench
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 7.518;
  localparam real RX_PERIOD = 15.037;
  localparam int RESET_CYCLES = 24;
  localparam int CHECK_FROM = 4;
  localparam int RUN_CYCLES = 400;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  int cycle = 0;
  int unknown = 0;
  int checked = 0;

`ifdef LANE_LEVEL
  localparam int CHAINS = 4;
  logic pix_ready;
  logic verdict_valid;
  logic cfg_ack;
  logic [3:0] verdict_code;
  logic [31:0] cfg_rdata;
  logic [CHAINS-1:0] scan_out;

  stats_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .pix_valid(1'b0),
    .pix_ready(pix_ready),
    .pix_site('0),
    .pix_kind('0),
    .pix_data('0),
    .pix_line('0),
    .pix_pair('0),
    .pix_error(1'b0),
    .step_valid(1'b0),
    .step_arm(1'b0),
    .step_site('0),
    .step_frames('0),
    .verdict_valid(verdict_valid),
    .verdict_code(verdict_code),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // Name each control output
  function automatic void check_outputs();
    expect_known("pix_ready", pix_ready);
    expect_known("verdict_valid", verdict_valid);
    expect_known("cfg_ack", cfg_ack);
  endfunction
`else
  localparam int CHAINS = 24;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic seq_bin_valid;
  logic [15:0] seq_bin;
  logic [CHAINS-1:0] scan_out;

  concentrator dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_valid('0),
    .rx_data('0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .seq_cmd_valid(1'b0),
    .seq_cmd('0),
    .seq_bin_valid(seq_bin_valid),
    .seq_bin(seq_bin),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Name each control output
  function automatic void check_outputs();
    expect_known("reg_ack", reg_ack);
    expect_known("seq_bin_valid", seq_bin_valid);
  endfunction
`endif

  // Count unknown samples of each output
  int unknown_samples[string];
  int last_unknown[string];

  function automatic void expect_known(string name, logic value);
    checked++;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      last_unknown[name] = -1;
    end
    if ($isunknown(value)) begin
      unknown++;
      unknown_samples[name]++;
      last_unknown[name] = cycle;
      if (unknown <= 10) $display("ERROR cycle %0d: %s is %b", cycle, name, value);
    end
  endfunction

  // Clocks, the receive clock out of phase with the core clock
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  // Sample before each rising core edge
  always @(negedge core_clk) begin
    cycle++;
    if (cycle >= CHECK_FROM) check_outputs();
  end

  // Hold both resets, release them and run on with every other input at 0
  initial begin
    $display("reset check: resets low for %0d cycles from an unknown start", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    $display("reset check: resets released at cycle %0d", cycle);
    repeat (RUN_CYCLES) @(negedge core_clk);
    foreach (unknown_samples[name]) begin
      if (unknown_samples[name] == 0) $display("%s: known in every sample", name);
      else $display("%s: unknown in %0d samples, last at cycle %0d", name, unknown_samples[name], last_unknown[name]);
    end
    $display("reset check: %0d samples of control outputs from cycle %0d to %0d, %0d unknown", checked, CHECK_FROM,
             cycle, unknown);
    if (unknown == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d unknown samples", unknown);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
