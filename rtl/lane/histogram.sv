// Pixel value histogram
module histogram
  import okanagan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pair_valid,
  input  logic [19:0] pair_data,
  input  logic        clear,

  input  logic        read_enable,
  input  logic [5:0]  read_bin,
  output logic [23:0] read_count,

  output logic        busy
);

  localparam int BIN_WIDTH = $clog2(HIST_BINS);
  localparam int PRODUCT_WIDTH = 10 + BIN_WIDTH;

  logic                     binned_valid;
  logic                     binned_clear;
  logic [BIN_WIDTH-1:0]     bin0;
  logic [BIN_WIDTH-1:0]     bin1;
  logic                     counted_clear;
  logic [1:0]               increment [HIST_BINS];
  logic [23:0]              count [HIST_BINS];
  logic [23:0]              selected;

  // Find the bin of each pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binned_valid <= 1'b0;
      binned_clear <= 1'b0;
    end else begin
      binned_valid <= pair_valid;
      binned_clear <= clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin0 <= '0;
      bin1 <= '0;
    end else if (pair_valid) begin
      bin0 <= bin_of(pair_data[9:0]);
      bin1 <= bin_of(pair_data[19:10]);
    end
  end

  // Decode increments of 0 to 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_clear <= 1'b0;
      for (int bin = 0; bin < HIST_BINS; bin++) begin
        increment[bin] <= '0;
      end
    end else begin
      counted_clear <= binned_clear;
      for (int bin = 0; bin < HIST_BINS; bin++) begin
        increment[bin] <= binned_valid ? 2'(bin0 == BIN_WIDTH'(bin)) + 2'(bin1 == BIN_WIDTH'(bin)) : 2'd0;
      end
    end
  end

  // Count each bin
  for (genvar bin = 0; bin < HIST_BINS; bin++) begin : g_bin
    saturating_counter #(
      .WIDTH (24)
    ) u_count (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (counted_clear),
      .increment (increment[bin]),
      .count     (count[bin])
    );
  end

  // Read a bin
  always_comb begin
    selected = '0;
    for (int bin = 0; bin < HIST_BINS; bin++) begin
      if (read_bin == 6'(bin)) begin
        selected = count[bin];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (read_enable) begin
      read_count <= selected;
    end
  end

  // Busy from its own register, because the clear fans out to every counter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= pair_valid || clear || binned_valid || binned_clear;
    end
  end

  function automatic logic [BIN_WIDTH-1:0] bin_of(input logic [9:0] value);
    return BIN_WIDTH'((PRODUCT_WIDTH'(value) * PRODUCT_WIDTH'(HIST_BINS)) >> 10);
  endfunction

endmodule
