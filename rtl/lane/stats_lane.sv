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

endmodule
