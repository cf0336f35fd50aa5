// RAW10 unpacker of one site
module raw10_unpack
  import okanagan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Items from the parser
  input  logic         item_valid,
  input  logic         item_payload,
  input  logic [31:0]  item_data,
  input  logic [2:0]   item_count,
  input  logic [11:0]  item_line,
  input  logic         item_line_end,
  input  logic         item_line_error,
  input  logic         item_frame_end,
  input  logic         item_frame_error,
  input  logic         item_frame_start,
  output logic         item_ready,

  // Pixel events to the crossbar
  output logic         event_valid,
  output logic [1:0]   event_kind,
  output logic [19:0]  event_data,
  output logic [11:0]  event_line,
  output logic [10:0]  event_pair,
  output logic         event_error,
  input  logic         event_ready,

  output logic         busy
);

  localparam logic [10:0] PAIR_LIMIT = 11'(MAX_COLUMNS / 2);

  // Parser item in front
  logic         head_valid;
  logic         head_pop;

  // Byte buffer and the group being sent
  logic [7:0]   held [8];
  logic [3:0]   held_count;
  logic [39:0]  group;
  logic         group_valid;
  logic         group_half;
  logic [10:0]  pair_index;
  logic [11:0]  line;
  logic         line_end_done;
  logic         frame_end_done;

  logic         advance;
  logic         group_free;
  logic         group_load;
  logic         fits;
  logic [7:0]   shifted [8];
  logic [7:0]   appended [8];
  logic [7:0]   shifted_appended [8];
  logic         append;
  logic         control;
  logic         emit_pair;
  logic         emit_line_end;
  logic         emit_frame_end;
  logic         emit_frame_start;
  logic [9:0]   pixel_even;
  logic         emit;
  logic [1:0]   next_kind;
  logic [19:0]  next_data;
  logic [11:0]  next_line;
  logic [10:0]  next_pair;
  logic         next_error;
  logic         out_free;

  // Spare output entry
  logic         spare_valid;
  logic [1:0]   spare_kind;
  logic [19:0]  spare_data;
  logic [11:0]  spare_line;
  logic [10:0]  spare_pair;
  logic         spare_error;
  logic [9:0]   pixel_odd;

  // The parser holds the item until it is taken
  assign head_valid = item_valid;
  assign item_ready = head_pop;

  // Plan the cycle
  assign advance = !spare_valid;
  assign emit_pair = advance && group_valid && pair_index < PAIR_LIMIT;
  assign group_free = !group_valid || group_half;
  assign group_load = advance && group_free && held_count >= 4'd5;
  assign fits = held_count + 4'(item_count) <= 4'd8;
  assign append = advance && head_valid && item_payload && (group_load || fits);
  assign control = advance && head_valid && !item_payload && !group_valid && held_count < 4'd5;
  assign emit_line_end = control && item_line_end && !line_end_done;
  assign emit_frame_end = control && !emit_line_end && item_frame_end && !frame_end_done;
  assign emit_frame_start = control && !emit_line_end && !emit_frame_end && item_frame_start;

  always_comb begin
    head_pop = append;
    if (emit_line_end) begin
      head_pop = !item_frame_end && !item_frame_start;
    end else if (emit_frame_end) begin
      head_pop = !item_frame_start;
    end else if (control) begin
      head_pop = 1'b1;
    end
  end

  // Build the buffer for each outcome in parallel, so that the late decisions only pick one.
  // Bytes at and above the count are don't-care.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      shifted[k] = (k < 3) ? held[k + 5] : 8'h00;
      if (4'(k) < held_count) begin
        appended[k] = held[k];
      end else begin
        appended[k] = item_data[8*((k - int'(held_count)) & 3) +: 8];
      end
      if (4'(k) + 4'd5 < held_count) begin
        shifted_appended[k] = shifted[k];
      end else begin
        shifted_appended[k] = item_data[8*((k + 5 - int'(held_count)) & 3) +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        held[k] <= '0;
      end
    end else if (group_load || append) begin
      for (int k = 0; k < 8; k++) begin
        if (group_load && append) begin
          held[k] <= shifted_appended[k];
        end else if (group_load) begin
          held[k] <= shifted[k];
        end else begin
          held[k] <= appended[k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (emit_line_end) begin
      held_count <= '0;
    end else if (group_load || append) begin
      held_count <= held_count - (group_load ? 4'd5 : 4'd0) + (append ? 4'(item_count) : 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (append) begin
      line <= item_line;
    end
  end

  // Send a group as two pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_half <= 1'b0;
    end else if (group_load) begin
      group_valid <= 1'b1;
      group_half <= 1'b0;
    end else if (advance && group_valid) begin
      group_valid <= !group_half;
      group_half <= !group_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
    end else if (group_load) begin
      group <= {held[4], held[3], held[2], held[1], held[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= '0;
    end else if (emit_line_end || emit_frame_start) begin
      pair_index <= '0;
    end else if (emit_pair) begin
      pair_index <= pair_index + 11'd1;
    end
  end

  // Track the events of a control item
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_end_done <= 1'b0;
      frame_end_done <= 1'b0;
    end else if (head_pop) begin
      line_end_done <= 1'b0;
      frame_end_done <= 1'b0;
    end else if (emit_line_end) begin
      line_end_done <= 1'b1;
    end else if (emit_frame_end) begin
      frame_end_done <= 1'b1;
    end
  end

  // Next event
  assign pixel_even = group_half ? {group[23:16], group[37:36]} : {group[7:0], group[33:32]};
  assign pixel_odd = group_half ? {group[31:24], group[39:38]} : {group[15:8], group[35:34]};
  assign emit = emit_pair || emit_line_end || emit_frame_end || emit_frame_start;

  always_comb begin
    next_kind = EVENT_PAIR;
    next_data = '0;
    next_line = '0;
    next_pair = '0;
    next_error = 1'b0;
    if (emit_pair) begin
      next_data = {pixel_odd, pixel_even};
      next_line = line;
      next_pair = pair_index;
    end else if (emit_line_end) begin
      next_kind = EVENT_LINE_END;
      next_line = item_line;
      next_pair = pair_index;
      next_error = item_line_error;
    end else if (emit_frame_end) begin
      next_kind = EVENT_FRAME_END;
      next_error = item_frame_error;
    end else if (emit_frame_start) begin
      next_kind = EVENT_FRAME_START;
    end
  end

  // Output register with a spare entry, so that the crossbar's ready only steers these two
  assign out_free = !event_valid || event_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (out_free) begin
      event_valid <= spare_valid || emit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_kind <= '0;
      event_data <= '0;
      event_line <= '0;
      event_pair <= '0;
      event_error <= 1'b0;
    end else if (out_free && spare_valid) begin
      event_kind <= spare_kind;
      event_data <= spare_data;
      event_line <= spare_line;
      event_pair <= spare_pair;
      event_error <= spare_error;
    end else if (out_free && emit) begin
      event_kind <= next_kind;
      event_data <= next_data;
      event_line <= next_line;
      event_pair <= next_pair;
      event_error <= next_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (out_free) begin
      spare_valid <= 1'b0;
    end else if (emit) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_kind <= '0;
      spare_data <= '0;
      spare_line <= '0;
      spare_pair <= '0;
      spare_error <= 1'b0;
    end else if (!out_free && emit) begin
      spare_kind <= next_kind;
      spare_data <= next_data;
      spare_line <= next_line;
      spare_pair <= next_pair;
      spare_error <= next_error;
    end
  end

  assign busy = group_valid || held_count >= 4'd5 || event_valid || spare_valid;

endmodule
