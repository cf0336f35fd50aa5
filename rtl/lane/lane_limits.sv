// Shadow and active limits
module lane_limits (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [2:0]  write_index,
  input  logic [23:0] write_data,
  input  logic        copy,

  output logic [9:0]  hot_threshold,
  output logic [9:0]  dead_threshold,
  output logic [23:0] hot_limit,
  output logic [23:0] dead_limit,
  output logic [23:0] column_min,
  output logic [23:0] column_max,

  input  logic        read_enable,
  input  logic [3:0]  read_index,
  output logic [23:0] read_data
);

  localparam logic [9:0] HOT_THRESHOLD_RESET = 10'h3FF;
  localparam logic [9:0] DEAD_THRESHOLD_RESET = 10'h000;
  localparam logic [23:0] HOT_LIMIT_RESET = 24'hFFFFFF;
  localparam logic [23:0] DEAD_LIMIT_RESET = 24'hFFFFFF;
  localparam logic [23:0] COLUMN_MIN_RESET = 24'h000000;
  localparam logic [23:0] COLUMN_MAX_RESET = 24'hFFFFFF;

  logic [9:0]  shadow_hot_threshold;
  logic [9:0]  shadow_dead_threshold;
  logic [23:0] shadow_hot_limit;
  logic [23:0] shadow_dead_limit;
  logic [23:0] shadow_column_min;
  logic [23:0] shadow_column_max;
  logic [23:0] selected;

  // Write the shadow set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_hot_threshold <= HOT_THRESHOLD_RESET;
    end else if (write_enable && write_index == 3'd0) begin
      shadow_hot_threshold <= write_data[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_dead_threshold <= DEAD_THRESHOLD_RESET;
    end else if (write_enable && write_index == 3'd1) begin
      shadow_dead_threshold <= write_data[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_hot_limit <= HOT_LIMIT_RESET;
    end else if (write_enable && write_index == 3'd2) begin
      shadow_hot_limit <= write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_dead_limit <= DEAD_LIMIT_RESET;
    end else if (write_enable && write_index == 3'd3) begin
      shadow_dead_limit <= write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_column_min <= COLUMN_MIN_RESET;
    end else if (write_enable && write_index == 3'd4) begin
      shadow_column_min <= write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_column_max <= COLUMN_MAX_RESET;
    end else if (write_enable && write_index == 3'd5) begin
      shadow_column_max <= write_data;
    end
  end

  // Copy to the active set when armed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hot_threshold <= HOT_THRESHOLD_RESET;
      dead_threshold <= DEAD_THRESHOLD_RESET;
      hot_limit <= HOT_LIMIT_RESET;
      dead_limit <= DEAD_LIMIT_RESET;
      column_min <= COLUMN_MIN_RESET;
      column_max <= COLUMN_MAX_RESET;
    end else if (copy) begin
      hot_threshold <= shadow_hot_threshold;
      dead_threshold <= shadow_dead_threshold;
      hot_limit <= shadow_hot_limit;
      dead_limit <= shadow_dead_limit;
      column_min <= shadow_column_min;
      column_max <= shadow_column_max;
    end
  end

  // Read a limit
  always_comb begin
    case (read_index)
      4'h0: selected = 24'(shadow_hot_threshold);
      4'h1: selected = 24'(shadow_dead_threshold);
      4'h2: selected = shadow_hot_limit;
      4'h3: selected = shadow_dead_limit;
      4'h4: selected = shadow_column_min;
      4'h5: selected = shadow_column_max;
      4'h8: selected = 24'(hot_threshold);
      4'h9: selected = 24'(dead_threshold);
      4'hA: selected = hot_limit;
      4'hB: selected = dead_limit;
      4'hC: selected = column_min;
      4'hD: selected = column_max;
      default: selected = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_enable) begin
      read_data <= selected;
    end
  end

endmodule
