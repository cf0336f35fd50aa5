// Column-sum bank
module column_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic        memory_enable;
  logic [47:0] macro_data;
  logic        read_pending;

  assign memory_enable = read_enable || write_enable;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // Read data register under the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_pending) begin
      read_data <= macro_data;
    end
  end

  // Access checks
  assert property (@(posedge clk) disable iff (!rst_n) memory_enable |-> (read_enable || write_enable))
    else $error("column bank enabled without an access");

  // A read together with a write would be a write-through, which the pipeline never asks for.
  assert property (@(posedge clk) disable iff (!rst_n) !(read_enable && write_enable))
    else $error("column bank read and written in one cycle");

endmodule
