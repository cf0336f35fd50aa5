// Register port, top registers and configuration bus
module register_block
  import okanagan_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Register port pins
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // Configuration bus to the lanes
  output logic             cfg_valid [LANES],
  output logic             cfg_write [LANES],
  output logic [11:0]      cfg_addr [LANES],
  output logic [31:0]      cfg_wdata [LANES],
  input  logic             cfg_ack [LANES],
  input  logic [31:0]      cfg_rdata [LANES],

  // Site counter events
  input  logic [SITES-1:0] count_frame,
  input  logic [SITES-1:0] count_line,
  input  logic [SITES-1:0] count_corrected,
  input  logic [SITES-1:0] count_header_error,
  input  logic [SITES-1:0] count_crc_error,
  input  logic [SITES-1:0] count_overflow,
  input  logic [SITES-1:0] count_range_error,
  input  logic [SITES-1:0] count_drained,

  // Sequencer traffic
  input  logic             command_taken,
  input  logic [15:0]      command,
  input  logic             bin_valid,
  input  logic [15:0]      bin
);

  localparam logic [31:0] IDENTIFIER = 32'h54444303;
  localparam logic [31:0] BUILD = {16'h0000, 4'(SITES), 4'(LANES), 8'(HIST_BINS)};
  localparam int COUNTERS = 8;

  // Request held from the port
  logic        pending;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        forwarded;
  logic        take;
  logic        lane_access;
  logic [1:0]  lane_index;
  logic        local_done;
  logic        lane_done;
  logic        local_write;

  // Lane answer
  logic        answer_valid;
  logic [31:0] answer_data;

  // Top registers
  logic [3:0]  overflow;
  logic        command_seen;
  logic [15:0] last_command;
  logic [15:0] last_bin;
  logic        bin_toggle;
  logic        bin_seen;
  logic        bin_loaded;
  logic        site_bins_clear;
  logic [15:0] site_bins;
  logic [15:0] counter [SITES][COUNTERS];
  logic [COUNTERS-1:0] counter_event [SITES];
  logic [31:0] read_data;

  // Take one request at a time
  assign take = reg_req && !pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b1;
    end else if (reg_ack) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (take) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Decode
  assign lane_access = request_addr[15:12] >= 4'd1 && request_addr[15:12] <= 4'(LANES);
  assign lane_index = 2'(request_addr[15:12] - 4'd1);
  assign local_done = pending && !reg_ack && !lane_access;
  assign local_write = local_done && request_write;

  // Forward a lane access over the configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forwarded <= 1'b0;
    end else if (take || reg_ack) begin
      forwarded <= 1'b0;
    end else if (pending && lane_access) begin
      forwarded <= 1'b1;
    end
  end

  // One set of bus registers drives every lane, and only the addressed lane sees cfg_valid
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_valid[n] <= 1'b0;
      end else begin
        cfg_valid[n] <= pending && lane_access && !forwarded && lane_index == 2'(n);
      end
    end

    assign cfg_write[n] = bus_write;
    assign cfg_addr[n] = bus_addr;
    assign cfg_wdata[n] = bus_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else if (pending && lane_access && !forwarded) begin
      bus_write <= request_write;
      bus_addr <= request_addr[11:0];
      bus_wdata <= request_wdata;
    end
  end

  // Register the answer of the addressed lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= cfg_ack[lane_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_data <= '0;
    end else if (cfg_ack[lane_index]) begin
      answer_data <= cfg_rdata[lane_index];
    end
  end

  assign lane_done = pending && !reg_ack && lane_access && forwarded && answer_valid;

  // Acknowledge
  always_comb begin
    read_data = '0;
    if (request_addr[15:12] == 4'd0) begin
      if (request_addr[11:0] == 12'h000) begin
        read_data = IDENTIFIER;
      end else if (request_addr[11:0] == 12'h001) begin
        read_data = BUILD;
      end else if (request_addr[11:0] == 12'h002) begin
        read_data = {28'd0, overflow};
      end else if (request_addr[11:0] == 12'h003) begin
        read_data = {15'd0, command_seen, last_command};
      end else if (request_addr[11:0] == 12'h004) begin
        read_data = {16'd0, last_bin};
      end else if (request_addr[11:0] == 12'h005) begin
        read_data = {16'd0, site_bins};
      end else if (request_addr[11:0] >= 12'h010 && request_addr[11:0] < 12'h030) begin
        read_data = {16'd0, counter[2'(request_addr[5:3] - 3'd2)][request_addr[2:0]]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= local_done || lane_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (local_done) begin
      reg_rdata <= request_write ? 32'd0 : read_data;
    end else if (lane_done) begin
      reg_rdata <= answer_data;
    end
  end

  // Overflow flags, set winning over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= '0;
    end else if (local_write && request_addr == 16'h0002) begin
      overflow <= (overflow & ~request_wdata[3:0]) | count_overflow;
    end else if (|count_overflow) begin
      overflow <= overflow | count_overflow;
    end
  end

  // Last command and bin word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen <= 1'b0;
      last_command <= '0;
    end else if (command_taken) begin
      command_seen <= 1'b1;
      last_command <= command;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bin <= '0;
    end else if (bin_valid) begin
      last_bin <= bin;
    end
  end

  // Mark each load of LAST_BIN by a toggle beside it, so that the sequencer port nets get no new load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_toggle <= 1'b0;
    end else if (bin_valid) begin
      bin_toggle <= !bin_toggle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_seen <= 1'b0;
    end else if (bin_loaded) begin
      bin_seen <= bin_toggle;
    end
  end

  assign bin_loaded = bin_toggle != bin_seen;

  // Last verdict of each site, a new verdict winning over a clear
  assign site_bins_clear = local_write && request_addr == 16'h0005;

  for (genvar s = 0; s < SITES; s++) begin : g_site_bin
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        site_bins[4*s +: 4] <= '0;
      end else if (bin_loaded && last_bin[4*s +: 4] != 4'd0) begin
        site_bins[4*s +: 4] <= last_bin[4*s +: 4];
      end else if (site_bins_clear && request_wdata[s]) begin
        site_bins[4*s +: 4] <= '0;
      end
    end
  end

  // Site counters, saturating and cleared by a write
  always_comb begin
    for (int s = 0; s < SITES; s++) begin
      counter_event[s] = {count_drained[s], count_range_error[s], count_overflow[s], count_crc_error[s],
                          count_header_error[s], count_corrected[s], count_line[s], count_frame[s]};
    end
  end

  for (genvar s = 0; s < SITES; s++) begin : g_site
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          counter[s][k] <= '0;
        end else if (local_write && request_addr == 16'(16 + COUNTERS*s + k)) begin
          counter[s][k] <= '0;
        end else if (counter_event[s][k] && counter[s][k] != 16'hFFFF) begin
          counter[s][k] <= counter[s][k] + 16'd1;
        end
      end
    end
  end

endmodule
