// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int PATTERN = 96;
  localparam int MAX_LENGTH = 1000;

  logic clock = 1'b0;
  int cycle = 0;
  int lengths[];
  int longest = 0;
  int failed = 0;

`ifdef LANE_LEVEL
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 24;
`endif

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent[$];
  logic [CHAINS-1:0] seen[$];

`ifdef LANE_LEVEL
  stats_lane dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_valid(1'b0),
    .pix_ready(),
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
    .verdict_valid(),
    .verdict_code(),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(),
    .cfg_rdata()
  );
`else
  concentrator dut (
    .rx_clk(clock),
    .rx_rst_n(1'b1),
    .rx_valid('0),
    .rx_data('0),
    .core_clk(clock),
    .core_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .seq_cmd_valid(1'b0),
    .seq_cmd('0),
    .seq_bin_valid(),
    .seq_bin(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(SHIFT_PERIOD / 2.0) clock = ~clock;

  // Find the delay from scan_in to scan_out that the pattern shows, or -1
  function automatic int measured_delay(int chain);
    for (int delay = 1; delay <= MAX_LENGTH + PATTERN; delay++) begin
      bit same = 1'b1;
      for (int t = delay; t < delay + PATTERN && same; t++) begin
        if (t >= seen.size() || seen[t][chain] !== sent[t - delay][chain]) same = 1'b0;
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  initial begin
    int seed;
    string key;

    // Read the expected chain lengths
    lengths = new[CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, lengths[chain])) begin
        $error("no +length%0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("scan shift: %0d chains, longest %0d flops, %0d bits of pattern at %.0f ns", CHAINS, longest, PATTERN,
             SHIFT_PERIOD);

    // Shift random bits in and record the outputs, each sampled on the falling edge
    repeat (longest + PATTERN + 8) begin
      @(negedge clock);
      seen.push_back(scan_out);
      scan_in = CHAINS'({$urandom, $urandom});
      sent.push_back(scan_in);
      cycle++;
    end

    // Compare each chain's delay with its length
    foreach (lengths[chain]) begin
      int delay;
      delay = measured_delay(chain);
      if (delay == lengths[chain]) begin
        $display("chain %2d: %4d flops, pattern out after %4d cycles", chain, lengths[chain], delay);
      end else begin
        failed++;
        if (delay < 0) $display("ERROR chain %2d: %4d flops, pattern never seen at scan_out", chain, lengths[chain]);
        else $display("ERROR chain %2d: %4d flops, pattern out after %4d cycles", chain, lengths[chain], delay);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
