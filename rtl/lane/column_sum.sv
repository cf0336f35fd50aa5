// Column sums
module column_sum (
  input  logic        clk,
  input  logic        rst_n,

  // Issued pairs
  input  logic        pair_valid,
  input  logic [9:0]  pair_index,
  input  logic [19:0] pair_data,
  input  logic        pair_first_line,
  output logic [3:0]  bank_busy,

  // Column check
  input  logic        check_start,
  input  logic [10:0] check_pairs,
  input  logic        check_cancel,
  input  logic [23:0] column_min,
  input  logic [23:0] column_max,
  output logic        check_done,
  output logic        check_low,
  output logic        check_high,
  output logic        column_fail_valid,
  output logic [2:0]  column_fail_cause,
  output logic [10:0] column_fail_column,
  output logic [23:0] column_fail_sum,
  output logic [3:0]  column_fail_count,

  // Register reads
  input  logic        sum_read_start,
  input  logic [10:0] sum_read_column,
  output logic        sum_read_valid,
  output logic [23:0] sum_read_data,

  output logic        busy
);

  localparam logic [1:0] CHECK_IDLE = 2'd0;
  localparam logic [1:0] CHECK_WAIT = 2'd1;
  localparam logic [1:0] CHECK_READ = 2'd2;
  localparam logic [1:0] CHECK_FLUSH = 2'd3;

  // Last check read to the done pulse: read, data register, compare, log
  localparam logic [2:0] FLUSH_CYCLES = 3'd4;

  logic [1:0]  pair_bank;
  logic [7:0]  pair_address;

  logic        stage2_valid;
  logic [1:0]  stage2_bank;
  logic [7:0]  stage2_address;
  logic        stage2_first_line;
  logic [19:0] stage2_data;
  logic        stage3_valid;
  logic [1:0]  stage3_bank;
  logic [7:0]  stage3_address;
  logic        stage3_first_line;
  logic [19:0] stage3_data;
  logic        stage4_first_line;
  logic [19:0] stage4_data;
  logic        stage4_valid;

  logic [1:0]  check_state;
  logic [8:0]  check_group;
  logic [8:0]  check_groups;
  logic [10:0] check_pair_count;
  logic [2:0]  flush_count;
  logic        check_issue;
  logic        check1_valid;
  logic [7:0]  check1_group;
  logic [3:0]  check1_mask;
  logic        check2_valid;
  logic [7:0]  check2_group;
  logic [3:0]  check2_mask;
  logic        check3_valid;
  logic [7:0]  check3_group;
  logic [3:0]  check3_mask;
  logic        check4_valid;
  logic [7:0]  check4_group;
  logic [3:0]  check4_mask;

  logic        sum_pending;
  logic [1:0]  sum_bank;
  logic [7:0]  sum_address;
  logic        sum_half;
  logic        sum_issue;
  logic        sum1_valid;
  logic        sum2_valid;
  logic        sum3_valid;

  logic [3:0]  read_enable;
  logic [3:0]  write_enable;
  logic [7:0]  bank_address [4];
  logic [47:0] write_data [4];
  logic [47:0] read_data [4];

  logic [23:0] group_sum [8];
  logic [7:0]  column_low;
  logic [7:0]  column_high;
  logic [7:0]  column_fail;
  logic [2:0]  first_fail;
  logic [7:0]  column_fail_mask;

  assign pair_bank = pair_index[1:0];
  assign pair_address = pair_index[9:2];

  // Bank busy for the next issue
  // A pair issued in either of the last two cycles still has its write ahead of it. Register reads
  // never hold a pair back, so the pairs of a lane do not depend on the register traffic it serves.
  for (genvar bank = 0; bank < 4; bank++) begin : g_busy
    assign bank_busy[bank] = (pair_valid && pair_bank == 2'(bank))
                          || (stage2_valid && stage2_bank == 2'(bank));
  end

  // Pair pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage2_valid <= pair_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_bank <= '0;
      stage2_address <= '0;
      stage2_first_line <= 1'b0;
      stage2_data <= '0;
    end else if (pair_valid) begin
      stage2_bank <= pair_bank;
      stage2_address <= pair_address;
      stage2_first_line <= pair_first_line;
      stage2_data <= pair_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_bank <= '0;
      stage3_address <= '0;
      stage3_first_line <= 1'b0;
      stage3_data <= '0;
    end else if (stage2_valid) begin
      stage3_bank <= stage2_bank;
      stage3_address <= stage2_address;
      stage3_first_line <= stage2_first_line;
      stage3_data <= stage2_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_first_line <= 1'b0;
      stage4_data <= '0;
    end else if (stage3_valid) begin
      stage4_first_line <= stage3_first_line;
      stage4_data <= stage3_data;
    end
  end

  // Check sequence
  assign check_issue = check_state == CHECK_READ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_state <= CHECK_IDLE;
      check_group <= '0;
      check_groups <= '0;
      check_pair_count <= '0;
      flush_count <= '0;
      check_done <= 1'b0;
    end else begin
      check_done <= 1'b0;
      if (check_cancel) begin
        check_state <= CHECK_IDLE;
      end else begin
        case (check_state)
          CHECK_IDLE: begin
            if (check_start) begin
              check_state <= CHECK_WAIT;
              check_group <= '0;
              check_groups <= 9'((check_pairs + 11'd3) >> 2);
              check_pair_count <= check_pairs;
            end
          end
          CHECK_WAIT: begin
            if (!pair_valid && !stage2_valid) begin
              if (check_groups == '0) begin
                check_state <= CHECK_FLUSH;
                flush_count <= FLUSH_CYCLES;
              end else begin
                check_state <= CHECK_READ;
              end
            end
          end
          CHECK_READ: begin
            check_group <= check_group + 1'b1;
            if (check_group + 1'b1 == check_groups) begin
              check_state <= CHECK_FLUSH;
              flush_count <= FLUSH_CYCLES;
            end
          end
          default: begin
            if (flush_count == '0) begin
              check_state <= CHECK_IDLE;
              check_done <= 1'b1;
            end else begin
              flush_count <= flush_count - 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Check read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
      check3_valid <= 1'b0;
      check4_valid <= 1'b0;
    end else begin
      check1_valid <= check_issue && !check_cancel;
      check2_valid <= check1_valid && !check_cancel;
      check3_valid <= check2_valid && !check_cancel;
      check4_valid <= check3_valid && !check_cancel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_group <= '0;
      check1_mask <= '0;
    end else if (check_issue) begin
      check1_group <= check_group[7:0];
      for (int bank = 0; bank < 4; bank++) begin
        check1_mask[bank] <= {check_group[7:0], 2'(bank)} < check_pair_count[9:0] || check_pair_count[10];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check2_group <= '0;
      check2_mask <= '0;
      check3_group <= '0;
      check3_mask <= '0;
      check4_group <= '0;
      check4_mask <= '0;
    end else begin
      if (check1_valid) begin
        check2_group <= check1_group;
        check2_mask <= check1_mask;
      end
      if (check2_valid) begin
        check3_group <= check2_group;
        check3_mask <= check2_mask;
      end
      if (check3_valid) begin
        check4_group <= check3_group;
        check4_mask <= check3_mask;
      end
    end
  end

  // Compare eight columns with the limits
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      group_sum[column] = read_data[column / 2][24 * (column % 2) +: 24];
      column_low[column] = check4_mask[column / 2] && group_sum[column] < column_min;
      column_high[column] = check4_mask[column / 2] && group_sum[column] > column_max;
    end
    column_fail = column_low | column_high;

    first_fail = '0;
    for (int column = 7; column >= 0; column--) begin
      if (column_fail[column]) begin
        first_fail = 3'(column);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_fail_valid <= 1'b0;
      check_low <= 1'b0;
      check_high <= 1'b0;
    end else begin
      column_fail_valid <= check4_valid && !check_cancel && column_fail != '0;
      check_low <= check4_valid && !check_cancel && column_low != '0;
      check_high <= check4_valid && !check_cancel && column_high != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_fail_cause <= '0;
      column_fail_column <= '0;
      column_fail_sum <= '0;
      column_fail_mask <= '0;
    end else if (check4_valid) begin
      column_fail_cause <= column_low[first_fail] ? 3'd3 : 3'd4;
      column_fail_column <= {check4_group, first_fail};
      column_fail_sum <= group_sum[first_fail];
      column_fail_mask <= column_fail;
    end
  end

  // Count failing columns of the group
  always_comb begin
    column_fail_count = '0;
    for (int column = 0; column < 8; column++) begin
      column_fail_count = column_fail_count + 4'(column_fail_mask[column]);
    end
  end

  // Serve register reads in a bank cycle that no pair uses
  // The read takes its bank at the next edge, beside no pair read and no write due then or one
  // cycle later. Since pairs of one bank come at least four cycles apart within a line, and the
  // lane holds pairs for a cycle after each line end, every bank has such a cycle within a few
  // while pairs stream, and every column check ends with one.
  assign sum_issue = sum_pending
                  && check_state == CHECK_IDLE
                  && !(pair_valid && pair_bank == sum_bank)
                  && !(stage2_valid && stage2_bank == sum_bank)
                  && !(stage3_valid && stage3_bank == sum_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_pending <= 1'b0;
      sum_bank <= '0;
      sum_address <= '0;
      sum_half <= 1'b0;
    end else begin
      if (sum_read_start) begin
        sum_pending <= 1'b1;
        sum_bank <= sum_read_column[2:1];
        sum_address <= sum_read_column[10:3];
        sum_half <= sum_read_column[0];
      end else if (sum_issue) begin
        sum_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum1_valid <= 1'b0;
      sum2_valid <= 1'b0;
      sum3_valid <= 1'b0;
      sum_read_valid <= 1'b0;
    end else begin
      sum1_valid <= sum_issue;
      sum2_valid <= sum1_valid;
      sum3_valid <= sum2_valid;
      sum_read_valid <= sum3_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_read_data <= '0;
    end else if (sum3_valid) begin
      sum_read_data <= sum_half ? read_data[sum_bank][47:24] : read_data[sum_bank][23:0];
    end
  end

  // Drive the banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        write_now;
    logic        pair_read;
    logic        sum_read;
    logic [10:0] even_low;
    logic [10:0] odd_low;
    logic [13:0] even_high;
    logic [13:0] odd_high;
    logic [47:0] updated;

    assign write_now = stage3_valid && stage3_bank == 2'(bank);
    assign pair_read = pair_valid && !pair_first_line && pair_bank == 2'(bank);
    assign sum_read = sum_issue && sum_bank == 2'(bank);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable[bank] <= 1'b0;
        read_enable[bank] <= 1'b0;
      end else begin
        write_enable[bank] <= write_now;
        read_enable[bank] <= pair_read || sum_read || check1_valid;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_address[bank] <= '0;
      end else if (write_now || pair_read || sum_read || check1_valid) begin
        if (write_now) begin
          bank_address[bank] <= stage3_address;
        end else if (pair_read) begin
          bank_address[bank] <= pair_address;
        end else if (sum_read) begin
          bank_address[bank] <= sum_address;
        end else begin
          bank_address[bank] <= check1_group;
        end
      end
    end

    // Add each pixel to its sum
    // The sum has one cycle between the read data register and the write, so the upper 14 bits are
    // incremented beside the low adder and chosen by its carry.
    assign even_low = {1'b0, read_data[bank][9:0]} + {1'b0, stage4_data[9:0]};
    assign odd_low = {1'b0, read_data[bank][33:24]} + {1'b0, stage4_data[19:10]};
    assign even_high = read_data[bank][23:10] + 1'b1;
    assign odd_high = read_data[bank][47:34] + 1'b1;
    assign updated[23:0] = {even_low[10] ? even_high : read_data[bank][23:10], even_low[9:0]};
    assign updated[47:24] = {odd_low[10] ? odd_high : read_data[bank][47:34], odd_low[9:0]};

    // The first line of a frame writes its pixels without reading the stale sums.
    assign write_data[bank] = stage4_first_line ? {14'd0, stage4_data[19:10], 14'd0, stage4_data[9:0]} : updated;

    column_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .read_enable  (read_enable[bank]),
      .write_enable (write_enable[bank]),
      .address      (bank_address[bank]),
      .write_data   (write_data[bank]),
      .read_data    (read_data[bank])
    );

    // Bank interlock
    // A read must see every earlier write of its bank, so no write may be due in this cycle or the next.
    assert property (@(posedge clk) disable iff (!rst_n)
        read_enable[bank] |-> !write_enable[bank] && !(stage3_valid && stage3_bank == 2'(bank)))
      else $error("bank %0d read with a write pending", bank);

    // One access source per bank
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0({write_now, pair_read, sum_read, check1_valid}))
      else $error("bank %0d has two access sources", bank);
  end

  assign busy = stage2_valid || stage3_valid || stage4_valid
             || check_state != CHECK_IDLE || check_done
             || check1_valid || check2_valid || check3_valid || check4_valid
             || column_fail_valid || check_low || check_high
             || sum_pending || sum1_valid || sum2_valid || sum3_valid || sum_read_valid
             || read_enable != '0 || write_enable != '0;

endmodule
