// Hot and dead pixel counts
module defect_counter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pair_valid,
  input  logic [19:0] pair_data,
  input  logic [11:0] pair_line,
  input  logic [9:0]  pair_index,
  input  logic        clear,
  input  logic [9:0]  hot_threshold,
  input  logic [9:0]  dead_threshold,

  output logic [23:0] hot_count,
  output logic [23:0] dead_count,
  output logic [23:0] pixel_count,

  // Failing pixels for the log, even column first
  output logic        log_clear,
  output logic [1:0]  fail_number,
  output logic [2:0]  fail0_cause,
  output logic [10:0] fail0_column,
  output logic [9:0]  fail0_value,
  output logic [2:0]  fail1_cause,
  output logic [10:0] fail1_column,
  output logic [9:0]  fail1_value,
  output logic [11:0] fail_line,

  output logic        busy
);

  logic        compared_valid;
  logic        compared_clear;
  logic [1:0]  hot;
  logic [1:0]  dead;
  logic [19:0] compared_data;
  logic [11:0] compared_line;
  logic [9:0]  compared_index;
  logic [1:0]  failing;
  logic [2:0]  cause0;
  logic [2:0]  cause1;
  logic [1:0]  hot_increment;
  logic [1:0]  dead_increment;
  logic [1:0]  pixel_increment;

  // Compare with thresholds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared_valid <= 1'b0;
      compared_clear <= 1'b0;
    end else begin
      compared_valid <= pair_valid;
      compared_clear <= clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hot <= '0;
      dead <= '0;
      compared_data <= '0;
      compared_line <= '0;
      compared_index <= '0;
    end else if (pair_valid) begin
      hot[0] <= pair_data[9:0] >= hot_threshold;
      hot[1] <= pair_data[19:10] >= hot_threshold;
      dead[0] <= pair_data[9:0] <= dead_threshold;
      dead[1] <= pair_data[19:10] <= dead_threshold;
      compared_data <= pair_data;
      compared_line <= pair_line;
      compared_index <= pair_index;
    end
  end

  // Count hot, dead and all pixels
  assign hot_increment = compared_valid ? 2'(hot[0]) + 2'(hot[1]) : 2'd0;
  assign dead_increment = compared_valid ? 2'(dead[0]) + 2'(dead[1]) : 2'd0;
  assign pixel_increment = compared_valid ? 2'd2 : 2'd0;

  saturating_counter #(
    .WIDTH (24)
  ) u_hot_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (compared_clear),
    .increment (hot_increment),
    .count     (hot_count)
  );

  saturating_counter #(
    .WIDTH (24)
  ) u_dead_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (compared_clear),
    .increment (dead_increment),
    .count     (dead_count)
  );

  saturating_counter #(
    .WIDTH (24)
  ) u_pixel_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (compared_clear),
    .increment (pixel_increment),
    .count     (pixel_count)
  );

  // Pass failing pixels to the log
  assign failing = hot | dead;
  assign cause0 = hot[0] ? 3'd1 : 3'd2;
  assign cause1 = hot[1] ? 3'd1 : 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_clear <= 1'b0;
      fail_number <= '0;
    end else begin
      log_clear <= compared_clear;
      fail_number <= compared_valid ? 2'(failing[0]) + 2'(failing[1]) : 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail0_cause <= '0;
      fail0_column <= '0;
      fail0_value <= '0;
      fail1_cause <= '0;
      fail1_column <= '0;
      fail1_value <= '0;
      fail_line <= '0;
    end else if (compared_valid && failing != '0) begin
      fail_line <= compared_line;
      if (failing[0]) begin
        fail0_cause <= cause0;
        fail0_column <= {compared_index, 1'b0};
        fail0_value <= compared_data[9:0];
      end else begin
        fail0_cause <= cause1;
        fail0_column <= {compared_index, 1'b1};
        fail0_value <= compared_data[19:10];
      end
      fail1_cause <= cause1;
      fail1_column <= {compared_index, 1'b1};
      fail1_value <= compared_data[19:10];
    end
  end

  assign busy = compared_valid || compared_clear || log_clear || fail_number != '0;

endmodule
