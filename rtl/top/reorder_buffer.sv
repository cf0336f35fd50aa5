// Reorder buffer of one site
module reorder_buffer (
  // Write side
  input  logic        write_clk,
  input  logic        write_sync_clk,
  input  logic        write_rst_n,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [31:0] word_data,

  // Read side
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        scan_en,
  output logic        entry_valid,
  output logic [31:0] entry_data,
  output logic        entry_last,
  output logic        entry_overflow,
  input  logic        entry_ready
);

  localparam int FIFO_DEPTH = 4;

  // Tag codes
  localparam logic [1:0] TAG_DATA = 2'd0;
  localparam logic [1:0] TAG_LAST = 2'd1;
  localparam logic [1:0] TAG_OVERFLOW = 2'd2;

  function automatic logic [8:0] binary_to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int b = 7; b >= 0; b--) begin
      value[b] = value[b + 1] ^ gray[b];
    end
    return value;
  endfunction


  // Write pointer and discard state
  logic [8:0]  write_ptr;
  logic [8:0]  write_gray;
  logic        discarding;
  logic [8:0]  read_gray_sync;
  logic [8:0]  read_ptr_seen;
  logic [8:0]  used;
  logic        write_word;
  logic        write_marker;
  logic        write_enable;
  logic [1:0]  write_tag;

  // Entry tags, four entries per register so that each write loads eight bits
  logic [7:0]  tag_group [64];

  // Read pointer and read-ahead
  logic [8:0]  read_ptr;
  logic [8:0]  read_gray;
  logic [8:0]  write_gray_sync;
  logic [8:0]  write_ptr_seen;
  logic        issue;
  logic        issued;
  logic [1:0]  issued_tag;
  logic [1:0]  read_tag;
  logic [31:0] memory_dout;
  logic [31:0] unused_port_a_dout;
  logic [31:0] fifo_data [FIFO_DEPTH];
  logic [1:0]  fifo_tag [FIFO_DEPTH];
  logic [2:0]  fifo_write_ptr;
  logic [2:0]  fifo_read_ptr;
  logic [2:0]  fifo_count;
  logic        fifo_pop;

  // Macro pins
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;

  // Synchronise the read pointer into the write side
  for (genvar b = 0; b < 9; b++) begin : g_read_gray_sync
    sync_2ff u_sync (
      .clk   (write_sync_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_sync[b])
    );
  end

  always_ff @(posedge write_sync_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_ptr_seen <= '0;
    end else begin
      read_ptr_seen <= gray_to_binary(read_gray_sync);
    end
  end

  // Write, mark or discard each word
  assign used = write_ptr - read_ptr_seen;

  always_comb begin
    write_word = 1'b0;
    write_marker = 1'b0;
    if (word_valid) begin
      if (discarding) begin
        write_word = word_first && used <= 9'd254;
      end else begin
        write_word = used <= 9'd254;
        write_marker = used == 9'd255;
      end
    end
  end

  assign write_enable = write_word || write_marker;

  always_comb begin
    if (write_marker) begin
      write_tag = TAG_OVERFLOW;
    end else if (word_last) begin
      write_tag = TAG_LAST;
    end else begin
      write_tag = TAG_DATA;
    end
  end

  // Discard until a burst starts with two entries free, also after reset
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      discarding <= 1'b1;
    end else if (write_word) begin
      discarding <= 1'b0;
    end else if (word_valid && !discarding) begin
      discarding <= 1'b1;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_ptr <= write_ptr + 9'd1;
      write_gray <= binary_to_gray(write_ptr + 9'd1);
    end
  end

  for (genvar g = 0; g < 64; g++) begin : g_tag
    logic [7:0] group_next;

    // Replace the written entry's tag by a fixed slice for each entry
    always_comb begin
      group_next = tag_group[g];
      case (write_ptr[1:0])
        2'd0: group_next[1:0] = write_tag;
        2'd1: group_next[3:2] = write_tag;
        2'd2: group_next[5:4] = write_tag;
        default: group_next[7:6] = write_tag;
      endcase
    end

    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        tag_group[g] <= '0;
      end else if (write_enable && write_ptr[7:2] == g) begin
        tag_group[g] <= group_next;
      end
    end
  end

  // Synchronise the write pointer into the read side
  for (genvar b = 0; b < 9; b++) begin : g_write_gray_sync
    sync_2ff u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_sync[b])
    );
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_ptr_seen <= '0;
    end else begin
      write_ptr_seen <= gray_to_binary(write_gray_sync);
    end
  end

  // Read ahead while the queue behind the macro has room
  assign issue = (write_ptr_seen != read_ptr) && (fifo_count + {2'b00, issued} < 3'(FIFO_DEPTH));
  always_comb begin
    case (read_ptr[1:0])
      2'd0: read_tag = tag_group[read_ptr[7:2]][1:0];
      2'd1: read_tag = tag_group[read_ptr[7:2]][3:2];
      2'd2: read_tag = tag_group[read_ptr[7:2]][5:4];
      default: read_tag = tag_group[read_ptr[7:2]][7:6];
    endcase
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (issue) begin
      read_ptr <= read_ptr + 9'd1;
      read_gray <= binary_to_gray(read_ptr + 9'd1);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      issued_tag <= '0;
    end else if (issue) begin
      issued_tag <= read_tag;
    end
  end

  // Queue behind the macro. Each entry has its own clock gate so that read data goes straight into
  // the registers, with no hold multiplexer in front of them.
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic        entry_clk;
    logic [31:0] data;
    logic [1:0]  tag;

    clock_gate u_entry_gate (
      .clk         (read_clk),
      .enable      (issued && fifo_write_ptr[1:0] == e),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        data <= '0;
        tag <= '0;
      end else begin
        data <= memory_dout;
        tag <= issued_tag;
      end
    end

    assign fifo_data[e] = data;
    assign fifo_tag[e] = tag;
  end

  assign fifo_count = fifo_write_ptr - fifo_read_ptr;
  assign fifo_pop = entry_valid && entry_ready;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      fifo_write_ptr <= '0;
    end else if (issued) begin
      fifo_write_ptr <= fifo_write_ptr + 3'd1;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      fifo_read_ptr <= '0;
    end else if (fifo_pop) begin
      fifo_read_ptr <= fifo_read_ptr + 3'd1;
    end
  end

  assign entry_valid = fifo_count != '0;
  assign entry_data = fifo_data[fifo_read_ptr[1:0]];
  assign entry_last = fifo_tag[fifo_read_ptr[1:0]] == TAG_LAST;
  assign entry_overflow = fifo_tag[fifo_read_ptr[1:0]] == TAG_OVERFLOW;

  // Two-port macro, port A written at rx_clk and port B read at core_clk
  assign a_wen = write_enable;
  assign a_ren = 1'b0;
  assign a_men = a_wen || a_ren;
  assign b_wen = 1'b0;
  assign b_ren = issue;
  assign b_men = b_wen || b_ren;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_memory (
    .A_CLK       (write_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (write_ptr[7:0]),
    .A_DIN       (word_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_port_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (read_clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (read_ptr[7:0]),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (memory_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // No port of the macro is enabled without an access
  a_write_port_access : assert property (@(posedge write_clk) disable iff (!write_rst_n)
                                         !a_men || a_wen || a_ren);

  a_read_port_access : assert property (@(posedge read_clk) disable iff (!read_rst_n)
                                        !b_men || b_wen || b_ren);

  a_fifo_room : assert property (@(posedge read_clk) disable iff (!read_rst_n)
                                 fifo_count <= 3'(FIFO_DEPTH));

endmodule
