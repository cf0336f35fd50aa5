// CSI-2 packet parser of one site
module packet_parser
  import okanagan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_reset_n,

  // Words from the reorder buffer
  input  logic         entry_valid,
  input  logic [31:0]  entry_data,
  input  logic         entry_last,
  input  logic         entry_overflow,
  output logic         entry_ready,

  // Items to the unpacker
  output logic         item_valid,
  output logic         item_payload,
  output logic [31:0]  item_data,
  output logic [2:0]   item_count,
  output logic [11:0]  item_line,
  output logic         item_line_end,
  output logic         item_line_error,
  output logic         item_frame_end,
  output logic         item_frame_error,
  output logic         item_frame_start,
  input  logic         item_ready,

  // Counter events
  output logic         count_frame,
  output logic         count_line,
  output logic         count_corrected,
  output logic         count_header_error,
  output logic         count_crc_error,
  output logic         count_overflow,
  output logic         count_range_error,

  output logic         busy
);

  // Data types
  localparam logic [5:0] TYPE_FRAME_START = 6'h00;
  localparam logic [5:0] TYPE_FRAME_END = 6'h01;
  localparam logic [5:0] TYPE_RAW10 = 6'h2B;

  // Item to the unpacker, either payload bytes or up to three events in order
  typedef struct packed {
    logic        payload;
    logic [31:0] data;
    logic [2:0]  count;
    logic [11:0] line;
    logic        line_end;
    logic        line_error;
    logic        frame_end;
    logic        frame_error;
    logic        frame_start;
  } parser_item_t;

  // Header ECC parity masks over D[23:0]
  localparam logic [23:0] ECC_MASK [6] = '{
    24'hF12CB7,
    24'hF2555B,
    24'h749A6D,
    24'hB8E38E,
    24'hDF03F0,
    24'hEFFC00
  };

  function automatic logic [5:0] header_parity(input logic [23:0] data);
    logic [5:0] parity;
    for (int p = 0; p < 6; p++) begin
      parity[p] = ^(data & ECC_MASK[p]);
    end
    return parity;
  endfunction

  // Parity bits that data bit i enters
  function automatic logic [5:0] ecc_column(input logic [4:0] i);
    logic [5:0] column;
    for (int p = 0; p < 6; p++) begin
      column[p] = ECC_MASK[p][i];
    end
    return column;
  endfunction

  // One payload byte into the CRC, least significant bit first
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    logic feedback;
    next = crc;
    for (int b = 0; b < 8; b++) begin
      feedback = next[0] ^ data[b];
      next = {1'b0, next[15:1]};
      if (feedback) begin
        next = next ^ 16'h8408;
      end
    end
    return next;
  endfunction

  // Packet states
  localparam logic [1:0] ST_HEADER = 2'd0;
  localparam logic [1:0] ST_LINE = 2'd1;
  localparam logic [1:0] ST_SKIP = 2'd2;
  localparam logic [1:0] ST_CHECK = 2'd3;

  // Header check of the incoming word
  logic [5:0]   syndrome;
  logic [23:0]  fix;
  logic         syndrome_single;
  logic [23:0]  corrected;

  // Word stage
  logic         word_valid;
  logic [31:0]  word_data;
  logic         word_last;
  logic         word_overflow;
  logic [23:0]  header;
  logic         header_corrected;
  logic         header_bad;

  // Packet and frame state
  logic [1:0]   state;
  logic         frame_open;
  logic         frame_error;
  logic [12:0]  line_count;
  logic [15:0]  first_count;
  logic [16:0]  remaining;
  logic [11:0]  line_number;
  logic         line_error;
  logic [15:0]  crc;
  logic [15:0]  crc_received;
  logic         end_pending;
  logic         end_truncated;
  logic         end_close;
  logic         check_last;
  logic         check_bad;
  logic         check_wide;

  // Next state
  logic [1:0]   state_next;
  logic         frame_open_next;
  logic         frame_error_next;
  logic [12:0]  line_count_next;
  logic [15:0]  first_count_next;
  logic [16:0]  remaining_next;
  logic [11:0]  line_number_next;
  logic         line_error_next;
  logic [15:0]  crc_next;
  logic [15:0]  crc_received_next;
  logic         end_pending_next;
  logic         end_truncated_next;
  logic         end_close_next;
  logic         emit;
  parser_item_t item;
  parser_item_t item_next;
  parser_item_t spare;
  logic         spare_valid;
  logic         out_free;
  logic         consume;
  logic         frame_event;
  logic         line_event;
  logic         corrected_event;
  logic         header_error_event;
  logic         crc_error_event;
  logic         overflow_event;
  logic         range_event;

  logic         advance;
  logic         rx_reset_active;
  logic [1:0]   channel;
  logic [5:0]   data_type;
  logic [15:0]  word_count;
  logic [5:0]   nibble_sum;
  logic         count_zero;
  logic         count_by_five;
  logic         count_wide;
  logic [2:0]   payload_count;
  logic [15:0]  crc_partial [5];
  logic         crc_mismatch;
  logic         line_range;

  // Sample the receive reset, which reaches this domain through its own synchroniser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_reset_active <= 1'b0;
    end else begin
      rx_reset_active <= !rx_reset_n;
    end
  end

  // Correct one bit of the header
  always_comb begin
    syndrome = header_parity(entry_data[23:0]) ^ entry_data[29:24];
    for (int i = 0; i < 24; i++) begin
      fix[i] = syndrome == ecc_column(5'(i));
    end
    syndrome_single = (syndrome != '0) && ((syndrome & (syndrome - 6'd1)) == '0);
    corrected = entry_data[23:0] ^ fix;
  end

  // Load the word stage
  assign advance = !spare_valid;
  assign out_free = !item_valid || item_ready;
  assign entry_ready = !rx_reset_active && (!word_valid || (advance && consume));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (rx_reset_active) begin
      word_valid <= 1'b0;
    end else if (entry_ready) begin
      word_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_last <= 1'b0;
      word_overflow <= 1'b0;
      header <= '0;
      header_corrected <= 1'b0;
      header_bad <= 1'b0;
    end else if (entry_ready && entry_valid) begin
      word_data <= entry_data;
      word_last <= entry_last;
      word_overflow <= entry_overflow;
      header <= corrected;
      header_corrected <= (syndrome != '0) && ((|fix) || syndrome_single);
      header_bad <= (syndrome != '0) && !(|fix) && !syndrome_single;
    end
  end

  assign channel = header[7:6];
  assign data_type = header[5:0];
  assign word_count = header[23:8];

  // Word count checks; 16 is 1 modulo 5, so the nibbles sum to the same remainder
  assign nibble_sum = 6'(word_count[3:0]) + 6'(word_count[7:4]) + 6'(word_count[11:8]) + 6'(word_count[15:12]);
  assign count_zero = word_count == '0;
  assign count_by_five = (nibble_sum % 6'd5) == '0;
  assign count_wide = word_count > 16'(MAX_COLUMNS * 5 / 4);

  // Payload bytes and CRC of a line word
  always_comb begin
    if (remaining >= 17'd6) begin
      payload_count = 3'd4;
    end else if (remaining >= 17'd2) begin
      payload_count = remaining[2:0] - 3'd2;
    end else begin
      payload_count = 3'd0;
    end
  end

  always_comb begin
    crc_partial[0] = crc;
    for (int j = 0; j < 4; j++) begin
      crc_partial[j + 1] = crc16_byte(crc_partial[j], word_data[8*j +: 8]);
    end
  end

  assign crc_mismatch = crc != crc_received;
  assign line_range = line_count >= 13'(MAX_LINES);

  // Packet state machine
  always_comb begin
    state_next = state;
    frame_open_next = frame_open;
    frame_error_next = frame_error;
    line_count_next = line_count;
    first_count_next = first_count;
    remaining_next = remaining;
    line_number_next = line_number;
    line_error_next = line_error;
    crc_next = crc;
    crc_received_next = crc_received;
    end_pending_next = end_pending;
    end_truncated_next = end_truncated;
    end_close_next = end_close;
    emit = 1'b0;
    item_next = '0;
    consume = 1'b0;
    frame_event = 1'b0;
    line_event = 1'b0;
    corrected_event = 1'b0;
    header_error_event = 1'b0;
    crc_error_event = 1'b0;
    overflow_event = 1'b0;
    range_event = 1'b0;

    if (end_pending) begin
      // Close the line one cycle after its last word, once the CRC is complete
      emit = 1'b1;
      item_next.line_end = 1'b1;
      item_next.line = line_number;
      item_next.line_error = line_error || end_truncated || crc_mismatch;
      item_next.frame_end = end_close;
      item_next.frame_error = 1'b1;
      // A burst that ends before the CRC counts as a CRC error, a lost word only as an overflow,
      // and a line over 2,048 columns only as the range error that its header counted
      crc_error_event = !end_close && !line_error && (end_truncated || crc_mismatch);
      frame_error_next = frame_error || line_error || end_truncated || crc_mismatch;
      if (end_close) begin
        frame_open_next = 1'b0;
      end
      end_pending_next = 1'b0;
    end else if (rx_reset_active) begin
      // End the packet and close the frame of a receive reset
      if (state == ST_LINE) begin
        emit = 1'b1;
        item_next.line_end = 1'b1;
        item_next.line = line_number;
        item_next.line_error = 1'b1;
        item_next.frame_end = 1'b1;
        item_next.frame_error = 1'b1;
        frame_open_next = 1'b0;
      end else if (frame_open) begin
        emit = 1'b1;
        item_next.frame_end = 1'b1;
        item_next.frame_error = 1'b1;
        frame_open_next = 1'b0;
      end
      state_next = ST_HEADER;
    end else if (state == ST_CHECK) begin
      // Word count of the line header
      range_event = check_bad || check_wide;
      if (check_bad) begin
        frame_error_next = 1'b1;
        emit = 1'b1;
        item_next.line_end = 1'b1;
        item_next.line = line_number;
        item_next.line_error = 1'b1;
        state_next = check_last ? ST_HEADER : ST_SKIP;
      end else begin
        line_error_next = check_wide;
        crc_next = 16'hFFFF;
        if (check_last) begin
          end_pending_next = 1'b1;
          end_truncated_next = 1'b1;
          end_close_next = 1'b0;
          state_next = ST_HEADER;
        end else begin
          state_next = ST_LINE;
        end
      end
    end else if (word_valid) begin
      consume = 1'b1;
      if (word_overflow) begin
        // Lost word: end the packet and close the frame
        overflow_event = 1'b1;
        if (state == ST_LINE) begin
          end_pending_next = 1'b1;
          end_truncated_next = 1'b1;
          end_close_next = 1'b1;
        end else if (frame_open) begin
          emit = 1'b1;
          item_next.frame_end = 1'b1;
          item_next.frame_error = 1'b1;
          frame_open_next = 1'b0;
        end
        state_next = ST_HEADER;
      end else if (state == ST_HEADER) begin
        state_next = word_last ? ST_HEADER : ST_SKIP;
        if (header_bad) begin
          header_error_event = 1'b1;
          if (frame_open) begin
            frame_error_next = 1'b1;
          end
        end else begin
          corrected_event = header_corrected;
          if (channel == 2'd0 && data_type == TYPE_FRAME_START) begin
            // Frame start, closing an open frame with an error first
            frame_event = 1'b1;
            emit = 1'b1;
            item_next.frame_end = frame_open;
            item_next.frame_error = 1'b1;
            item_next.frame_start = 1'b1;
            frame_open_next = 1'b1;
            frame_error_next = 1'b0;
            line_count_next = '0;
          end else if (channel == 2'd0 && data_type == TYPE_FRAME_END) begin
            if (frame_open) begin
              emit = 1'b1;
              item_next.frame_end = 1'b1;
              item_next.frame_error = frame_error;
              frame_open_next = 1'b0;
            end
          end else if (channel == 2'd0 && data_type == TYPE_RAW10 && frame_open) begin
            // Line header in an open frame; its word count is judged in the next cycle
            line_event = 1'b1;
            line_number_next = line_count[11:0];
            if (!line_range) begin
              line_count_next = line_count + 13'd1;
            end
            if (line_count == '0) begin
              first_count_next = word_count;
            end
            remaining_next = {1'b0, word_count} + 17'd2;
            if (line_range) begin
              range_event = 1'b1;
              frame_error_next = 1'b1;
            end else begin
              state_next = ST_CHECK;
            end
          end
        end
      end else if (state == ST_LINE) begin
        // Payload bytes to the unpacker, CRC bytes kept
        emit = payload_count != '0;
        item_next.payload = 1'b1;
        item_next.data = word_data;
        item_next.count = payload_count;
        item_next.line = line_number;
        crc_next = crc_partial[payload_count];
        for (int j = 0; j < 4; j++) begin
          if (remaining == 17'(j + 2)) begin
            crc_received_next[7:0] = word_data[8*j +: 8];
          end
          if (remaining == 17'(j + 1)) begin
            crc_received_next[15:8] = word_data[8*j +: 8];
          end
        end
        if (remaining <= 17'd4) begin
          end_pending_next = 1'b1;
          end_truncated_next = 1'b0;
          end_close_next = 1'b0;
          state_next = word_last ? ST_HEADER : ST_SKIP;
        end else begin
          remaining_next = remaining - 17'd4;
          if (word_last) begin
            end_pending_next = 1'b1;
            end_truncated_next = 1'b1;
            end_close_next = 1'b0;
            state_next = ST_HEADER;
          end
        end
      end else if (word_last) begin
        state_next = ST_HEADER;
      end
    end
  end

  // Apply the step when the item slot is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_HEADER;
      frame_open <= 1'b0;
      frame_error <= 1'b0;
      line_count <= '0;
      first_count <= '0;
      remaining <= '0;
      line_number <= '0;
      line_error <= 1'b0;
      end_pending <= 1'b0;
      end_truncated <= 1'b0;
      end_close <= 1'b0;
    end else if (advance) begin
      state <= state_next;
      frame_open <= frame_open_next;
      frame_error <= frame_error_next;
      line_count <= line_count_next;
      first_count <= first_count_next;
      remaining <= remaining_next;
      line_number <= line_number_next;
      line_error <= line_error_next;
      end_pending <= end_pending_next;
      end_truncated <= end_truncated_next;
      end_close <= end_close_next;
    end
  end

  // Word count checks of a line header, taken in the header's cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_last <= 1'b0;
      check_bad <= 1'b0;
      check_wide <= 1'b0;
    end else if (advance && consume && state == ST_HEADER) begin
      check_last <= word_last;
      check_bad <= count_zero || !count_by_five || (line_count != '0 && word_count != first_count);
      check_wide <= count_wide;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
      crc_received <= '0;
    end else if (advance && state == ST_LINE) begin
      crc <= crc_next;
      crc_received <= crc_received_next;
    end else if (advance && state == ST_CHECK) begin
      crc <= crc_next;
    end
  end

  // Output register with a spare entry, so that the unpacker's ready only steers these two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (out_free) begin
      item_valid <= spare_valid || (advance && emit);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item <= '0;
    end else if (out_free && spare_valid) begin
      item <= spare;
    end else if (out_free && advance && emit) begin
      item <= item_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (out_free) begin
      spare_valid <= 1'b0;
    end else if (advance && emit) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare <= '0;
    end else if (!out_free && advance && emit) begin
      spare <= item_next;
    end
  end

  assign item_payload = item.payload;
  assign item_data = item.data;
  assign item_count = item.count;
  assign item_line = item.line;
  assign item_line_end = item.line_end;
  assign item_line_error = item.line_error;
  assign item_frame_end = item.frame_end;
  assign item_frame_error = item.frame_error;
  assign item_frame_start = item.frame_start;

  // Counter events, one cycle each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_frame <= 1'b0;
      count_line <= 1'b0;
      count_corrected <= 1'b0;
      count_header_error <= 1'b0;
      count_crc_error <= 1'b0;
      count_overflow <= 1'b0;
      count_range_error <= 1'b0;
    end else begin
      count_frame <= advance && frame_event;
      count_line <= advance && line_event;
      count_corrected <= advance && corrected_event;
      count_header_error <= advance && header_error_event;
      count_crc_error <= advance && crc_error_event;
      count_overflow <= advance && overflow_event;
      count_range_error <= advance && range_event;
    end
  end

  // Keep the branch clock running while work or a counter event is pending
  assign busy = word_valid || item_valid || spare_valid || end_pending || state == ST_CHECK
             || rx_reset_active || !rx_reset_n
             || count_frame || count_line || count_corrected || count_header_error
             || count_crc_error || count_overflow || count_range_error;

endmodule
