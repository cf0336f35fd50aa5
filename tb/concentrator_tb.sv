// Concentrator testbench
`timescale 1ns/1ps

module concentrator_tb;
  import okanagan_pkg::*;
  import bench_pkg::*;

  concentrator_if bus ();
  logic [SCAN_CHAINS-1:0] scan_out;
  Bench bench;
  real core_period;
  bit running;

  // Design inputs, copied from the bundle in this module, because Verilator does not
  // re-evaluate the design's continuous assignments on a write through a virtual interface
  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic [15:0] rx_valid = '0;
  logic [127:0] rx_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic seq_cmd_valid = 1'b0;
  logic [15:0] seq_cmd = '0;

  concentrator dut (
    .rx_clk(bus.rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .core_clk(bus.core_clk),
    .core_rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(bus.reg_ack),
    .reg_rdata(bus.reg_rdata),
    .seq_cmd_valid(seq_cmd_valid),
    .seq_cmd(seq_cmd),
    .seq_bin_valid(bus.seq_bin_valid),
    .seq_bin(bus.seq_bin),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Clocks, the receive clock asynchronous to the core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.518;
    bench = new(bus);
    bench.core_period = core_period;
    bench.rx_period = core_period * 15.037 / 7.518;
    if (!$value$plusargs("test=%s", bench.test_name)) bench.test_name = "workload";
    running = 1'b1;
    fork
      forever #(core_period / 2.0) bus.core_clk = ~bus.core_clk;
      begin
        #(1.3);
        forever #(bench.rx_period / 2.0) bus.rx_clk = ~bus.rx_clk;
      end
    join_none
  end

  // Drive the ports in each cycle
  always @(negedge bus.core_clk) begin
    if (running) bench.core_cycle();
    reg_req = bus.reg_req;
    reg_write = bus.reg_write;
    reg_addr = bus.reg_addr;
    reg_wdata = bus.reg_wdata;
    seq_cmd_valid = bus.seq_cmd_valid;
    seq_cmd = bus.seq_cmd;
  end

  always @(negedge bus.rx_clk) begin
    if (running) bench.receive_cycle();
    rx_valid = bus.rx_valid;
    rx_data = bus.rx_data;
  end

  // Assert both resets with an edge ahead of the first clock edge, so that flip-flops of any start
  // state are cleared before the first one
  initial begin
    #1;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
  end

  // Follow the resets at the next falling edge of either clock, which keeps each change
  // between the same two rising edges as the bench's own
  always @(negedge bus.core_clk or negedge bus.rx_clk) begin
    core_rst_n = bus.core_rst_n;
    rx_rst_n = bus.rx_rst_n;
  end

  // Run selection
  initial begin
    wait (running);
    bench.start_up();
    case (bench.test_name)
      "workload": bench.test_workload();
      "idle": bench.test_idle();
      "one_site": bench.test_one_site();
      "multicast": bench.test_multicast();
      "link_errors": bench.test_link_errors();
      "skew": bench.test_skew();
      "overflow": bench.test_overflow();
      "sizes": bench.test_sizes();
      "registers": bench.test_registers();
      "steps": bench.test_steps();
      "resets": bench.test_resets();
      "lane_stress": bench.test_lane_stress();
      default: bench.fail({"unknown test ", bench.test_name});
    endcase
    bench.finish_run();
  end

endmodule
