// Concentrator register reset testbench: directed runs at the ports of concentrator, with the
// top bench's class, model and checks, for the register values that only a core reset after
// traffic shows
`timescale 1ns/1ps

module concentrator_reset_tb;
  import okanagan_pkg::*;
  import bench_pkg::*;

  concentrator_if bus ();
  logic [SCAN_CHAINS-1:0] scan_out;
  Bench bench;
  real core_period;
  bit running;

  // Design inputs, copied from the bundle at each falling edge, as in the top bench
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

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.518;
    bench = new(bus);
    bench.core_period = core_period;
    bench.rx_period = core_period * 15.037 / 7.518;
    if (!$value$plusargs("test=%s", bench.test_name)) bench.test_name = "last_command_reset";
    running = 1'b1;
    fork
      forever #(core_period / 2.0) bus.core_clk = ~bus.core_clk;
      begin
        #(1.3);
        forever #(bench.rx_period / 2.0) bus.rx_clk = ~bus.rx_clk;
      end
    join_none
  end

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

  initial begin
    #1;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
  end

  always @(negedge bus.core_clk or negedge bus.rx_clk) begin
    core_rst_n = bus.core_rst_n;
    rx_rst_n = bus.rx_rst_n;
  end

  // LAST_COMMAND after a core reset that no command follows: the top bench's core reset cases
  // take a command at the first edges after each release, which overwrites the field before
  // any read. Here a command is taken, the core reset is asserted and released with none
  // queued, and the register must read 0 with its seen flag clear.
  task automatic last_command_reset();
    bit [15:0] taken;
    bit [31:0] value;
    int sent;
    $display("case: core reset with no command after it");
    bench.check_register(16'h0003);
    taken = bench.make_command(4'hF, 0, 1, 2, 3, 1);
    bench.command(taken);
    bench.wait_cycles(10);
    bench.read_register(16'h0003, value);
    if (value[16:0] != {1'b1, taken})
      bench.fail($sformatf("LAST_COMMAND %05h before the core reset, expected %05h", value[16:0], {1'b1, taken}));
    sent = bench.commands_sent;
    bench.assert_core_reset();
    bench.wait_cycles(6);
    bench.release_core_reset();
    bench.wait_cycles(10);
    if (bench.commands_sent != sent) bench.fail("a command was sent over the core reset");
    bench.check_register(16'h0003);
    bench.read_register(16'h0003, value);
    if (value[16:0] != 17'd0)
      bench.fail($sformatf("LAST_COMMAND %05h after a core reset with no command taken, expected 00000", value[16:0]));
    bench.check_everything();
  endtask

  initial begin
    wait (running);
    bench.start_up();
    case (bench.test_name)
      "last_command_reset": last_command_reset();
      default: bench.fail({"unknown test ", bench.test_name});
    endcase
    bench.finish_run();
  end

endmodule
