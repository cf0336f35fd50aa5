// Pixel crossbar, four sites to four lanes
module pixel_crossbar
  import okanagan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Site event streams
  input  logic         site_valid [SITES],
  input  logic [1:0]   site_kind [SITES],
  input  logic [19:0]  site_data [SITES],
  input  logic [11:0]  site_line [SITES],
  input  logic [10:0]  site_pair [SITES],
  input  logic         site_error [SITES],
  output logic         site_ready [SITES],

  // Selection from the step command spine register
  input  logic         select_load [LANES],
  input  logic [1:0]   select_site [LANES],
  output logic [1:0]   lane_site [LANES],

  // Lane ports
  output logic         pix_valid [LANES],
  input  logic         pix_ready [LANES],
  output logic [1:0]   pix_site [LANES],
  output logic [1:0]   pix_kind [LANES],
  output logic [19:0]  pix_data [LANES],
  output logic [11:0]  pix_line [LANES],
  output logic [10:0]  pix_pair [LANES],
  output logic         pix_error [LANES],

  // Frame starts of sites that no lane selects
  output logic [SITES-1:0] drained_frame
);

  logic [LANES-1:0] ready_seen;
  logic [SITES-1:0] selected;
  logic [SITES-1:0] blocked;
  logic [SITES-1:0] advance;

  // Register the lane readies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        ready_seen[n] <= pix_ready[n];
      end
    end
  end

  // Lane selections, lane n on site n after reset
  for (genvar n = 0; n < LANES; n++) begin : g_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_site[n] <= 2'(n);
      end else if (select_load[n]) begin
        lane_site[n] <= select_site[n];
      end
    end
  end

  // A site advances when every lane that selects it has room
  always_comb begin
    for (int s = 0; s < SITES; s++) begin
      selected[s] = 1'b0;
      blocked[s] = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        if (lane_site[n] == 2'(s)) begin
          selected[s] = 1'b1;
          blocked[s] = blocked[s] || !ready_seen[n];
        end
      end
      site_ready[s] = !blocked[s];
      advance[s] = site_valid[s] && !blocked[s];
    end
  end

  // Lane output registers
  for (genvar n = 0; n < LANES; n++) begin : g_output
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pix_valid[n] <= 1'b0;
      end else begin
        pix_valid[n] <= advance[lane_site[n]];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pix_site[n] <= '0;
        pix_kind[n] <= '0;
        pix_data[n] <= '0;
        pix_line[n] <= '0;
        pix_pair[n] <= '0;
        pix_error[n] <= 1'b0;
      end else if (advance[lane_site[n]]) begin
        pix_site[n] <= lane_site[n];
        pix_kind[n] <= site_kind[lane_site[n]];
        pix_data[n] <= site_data[lane_site[n]];
        pix_line[n] <= site_line[lane_site[n]];
        pix_pair[n] <= site_pair[lane_site[n]];
        pix_error[n] <= site_error[lane_site[n]];
      end
    end
  end

  // Count frame starts drained from unselected sites
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_frame <= '0;
    end else begin
      for (int s = 0; s < SITES; s++) begin
        drained_frame[s] <= advance[s] && !selected[s] && site_kind[s] == EVENT_FRAME_START;
      end
    end
  end

endmodule
