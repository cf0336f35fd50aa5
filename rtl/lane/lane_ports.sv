// Lane input port registers
module lane_ports (
  input  logic        clk,
  input  logic        rst_n,

  // Pixel stream
  input  logic        pix_valid,
  input  logic [1:0]  pix_site,
  input  logic [1:0]  pix_kind,
  input  logic [19:0] pix_data,
  input  logic [11:0] pix_line,
  input  logic [10:0] pix_pair,
  input  logic        pix_error,
  output logic        pix_valid_q,
  output logic [47:0] pix_event_q,

  // Step command
  input  logic        step_valid,
  input  logic        step_arm,
  input  logic [1:0]  step_site,
  input  logic [3:0]  step_frames,
  output logic        step_valid_q,
  output logic        step_arm_q,
  output logic [1:0]  step_site_q,
  output logic [3:0]  step_frames_q,

  // Configuration bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [23:0] cfg_wdata,
  output logic        cfg_valid_q,
  output logic        cfg_write_q,
  output logic [11:0] cfg_addr_q,
  output logic [23:0] cfg_wdata_q
);

  // Capture valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid_q <= 1'b0;
      step_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      pix_valid_q <= pix_valid;
      step_valid_q <= step_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  // Capture pixel events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_event_q <= '0;
    end else if (pix_valid) begin
      pix_event_q <= {pix_site, pix_kind, pix_data, pix_line, pix_pair, pix_error};
    end
  end

  // Capture step commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_arm_q <= 1'b0;
      step_site_q <= '0;
      step_frames_q <= '0;
    end else if (step_valid) begin
      step_arm_q <= step_arm;
      step_site_q <= step_site;
      step_frames_q <= step_frames;
    end
  end

  // Capture register requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
    end else if (cfg_valid) begin
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

endmodule
