// Saturating counter
module saturating_counter #(
  parameter int WIDTH = 24,
  parameter int LOW_WIDTH = 12
) (
  input  logic             clk,
  // Assertions disable on rst_n, which lint counts as a synchronous use of the reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             clear,
  input  logic [1:0]       increment,
  output logic [WIDTH-1:0] count
);

  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;
  localparam logic [LOW_WIDTH-1:0] LOW_MAX = '1;

  // The count is kept in two halves, and flags registered one cycle ahead tell when the low half
  // will wrap or the high half is full. This keeps the carry chain to one half.
  logic [LOW_WIDTH-1:0]  low;
  logic [HIGH_WIDTH-1:0] high;
  logic                  low_max;
  logic                  low_near;
  logic                  high_max;
  logic                  low_minus2;
  logic                  low_minus3;
  logic                  high_near;
  logic                  wrap;
  logic                  saturate;
  logic                  update;

  assign count = {high, low};

  // Carry and saturation
  assign low_minus2 = low == LOW_MAX - LOW_WIDTH'(2);
  assign low_minus3 = low == LOW_MAX - LOW_WIDTH'(3);
  assign high_near = high == {{(HIGH_WIDTH-1){1'b1}}, 1'b0};
  assign wrap = (increment == 2'd1 && low_max) || (increment == 2'd2 && (low_max || low_near));
  assign saturate = wrap && high_max;
  assign update = clear || increment != '0;

  // Halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
    end else if (update) begin
      if (clear) begin
        low <= '0;
        high <= '0;
      end else if (saturate) begin
        low <= '1;
      end else begin
        low <= low + LOW_WIDTH'(increment);
        if (wrap) begin
          high <= high + 1'b1;
        end
      end
    end
  end

  // Flags for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_max <= 1'b0;
      low_near <= 1'b0;
      high_max <= 1'b0;
    end else if (update) begin
      if (clear) begin
        low_max <= 1'b0;
        low_near <= 1'b0;
        high_max <= 1'b0;
      end else if (saturate) begin
        low_max <= 1'b1;
        low_near <= 1'b0;
      end else begin
        low_max <= (increment == 2'd1 && low_near) || (increment == 2'd2 && low_minus2);
        low_near <= (increment == 2'd1 && low_minus2) || (increment == 2'd2 && low_minus3);
        high_max <= high_max || (wrap && high_near);
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) increment != 2'd3)
    else $error("counter increment above 2");
  assert property (@(posedge clk) disable iff (!rst_n) count == '1 && !clear |=> count == '1)
    else $error("counter wrapped");
  assert property (@(posedge clk) disable iff (!rst_n) low_max == (low == LOW_MAX) && low_near == (low == LOW_MAX - 1'b1))
    else $error("counter flags out of step");

endmodule
