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

endmodule
