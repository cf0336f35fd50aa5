// Fail log
module fail_log (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic [3:0]  frame_index,

  // Failing pixels, up to two per cycle
  input  logic [1:0]  fail_number,
  input  logic [2:0]  fail0_cause,
  input  logic [10:0] fail0_column,
  input  logic [9:0]  fail0_value,
  input  logic [2:0]  fail1_cause,
  input  logic [10:0] fail1_column,
  input  logic [9:0]  fail1_value,
  input  logic [11:0] fail_line,

  // Failing column groups
  input  logic        column_valid,
  input  logic [2:0]  column_cause,
  input  logic [10:0] column_column,
  input  logic [23:0] column_sum,
  input  logic [3:0]  column_count,

  input  logic        read_enable,
  input  logic [2:0]  read_entry,
  input  logic        read_second,
  output logic [31:0] read_data,

  output logic [15:0] fail_count,
  output logic        busy
);

  localparam int ENTRIES = 8;

  logic [3:0]  filled;
  logic [3:0]  added;
  logic [4:0]  filled_sum;
  logic [3:0]  counted;
  logic [3:0]  pending_count;
  logic [16:0] count_sum;

  logic [2:0]  first_cause;
  logic [11:0] first_line;
  logic [10:0] first_column;
  logic [23:0] first_value;
  logic [3:0]  first_group;

  logic [2:0]  entry_cause [ENTRIES];
  logic [3:0]  entry_frame [ENTRIES];
  logic [11:0] entry_line [ENTRIES];
  logic [10:0] entry_column [ENTRIES];
  logic [23:0] entry_value [ENTRIES];
  logic [3:0]  entry_group [ENTRIES];

  // Pick the first new event
  always_comb begin
    if (column_valid) begin
      first_cause = column_cause;
      first_line = '0;
      first_column = column_column;
      first_value = column_sum;
      first_group = column_count;
    end else begin
      first_cause = fail0_cause;
      first_line = fail_line;
      first_column = fail0_column;
      first_value = 24'(fail0_value);
      first_group = '0;
    end
  end

  // Track the fill level
  assign added = column_valid ? 4'd1 : 4'(fail_number);
  assign filled_sum = 5'(filled) + 5'(added);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (clear || added != '0) begin
      if (clear) begin
        filled <= '0;
      end else begin
        filled <= (filled_sum > 5'(ENTRIES)) ? 4'(ENTRIES) : filled_sum[3:0];
      end
    end
  end

  // Fail count, one cycle behind the entries
  assign counted = column_valid ? column_count : 4'(fail_number);
  assign count_sum = {1'b0, fail_count} + 17'(pending_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else begin
      pending_count <= clear ? 4'd0 : counted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= '0;
    end else if (clear || pending_count != '0) begin
      if (clear) begin
        fail_count <= '0;
      end else begin
        fail_count <= count_sum[16] ? '1 : count_sum[15:0];
      end
    end
  end

  assign busy = pending_count != '0;

  // Store entries in order
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic take_first;
    logic take_second;

    assign take_first = !clear && added != '0 && filled == 4'(entry);
    assign take_second = !clear && fail_number == 2'd2 && !column_valid && filled + 1'b1 == 4'(entry);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_cause[entry] <= '0;
        entry_frame[entry] <= '0;
        entry_line[entry] <= '0;
        entry_column[entry] <= '0;
        entry_value[entry] <= '0;
        entry_group[entry] <= '0;
      end else if (take_first || take_second) begin
        entry_frame[entry] <= frame_index;
        if (take_first) begin
          entry_cause[entry] <= first_cause;
          entry_line[entry] <= first_line;
          entry_column[entry] <= first_column;
          entry_value[entry] <= first_value;
          entry_group[entry] <= first_group;
        end else begin
          entry_cause[entry] <= fail1_cause;
          entry_line[entry] <= fail_line;
          entry_column[entry] <= fail1_column;
          entry_value[entry] <= 24'(fail1_value);
          entry_group[entry] <= '0;
        end
      end
    end
  end

  // Read an entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_enable) begin
      if (4'(read_entry) >= filled) begin
        read_data <= '0;
      end else if (read_second) begin
        read_data <= {4'd0, entry_group[read_entry], entry_value[read_entry]};
      end else begin
        read_data <= {1'b1, entry_cause[read_entry], entry_frame[read_entry],
                      entry_line[read_entry], 1'b0, entry_column[read_entry]};
      end
    end
  end

  // Columns are checked only after the frame's pixels have left the pipeline.
  assert property (@(posedge clk) disable iff (!rst_n) !(column_valid && fail_number != '0))
    else $error("pixel and column fails in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) fail_count == '1 && !clear |=> fail_count == '1)
    else $error("fail count wrapped");

endmodule
