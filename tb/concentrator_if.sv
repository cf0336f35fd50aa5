// Concentrator port bundle
interface concentrator_if;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic [15:0] rx_valid = '0;
  logic [127:0] rx_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic seq_cmd_valid = 1'b0;
  logic [15:0] seq_cmd = '0;
  logic seq_bin_valid;
  logic [15:0] seq_bin;
endinterface
