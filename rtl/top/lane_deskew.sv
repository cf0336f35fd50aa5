// Lane de-skew of one site
module lane_deskew (
  input  logic        rx_clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  // D-PHY lanes of the site
  input  logic [3:0]  lane_valid,
  input  logic [31:0] lane_data,

  // Words in packet order
  output logic        word_valid,
  output logic        word_first,
  output logic        word_last,
  output logic [31:0] word_data,

  output logic        busy
);

  localparam int DEPTH = 8;

  // Input registers
  logic [3:0]  valid_q;
  logic [31:0] data_q;

  // Byte queues, bit 8 marks the end of a burst
  logic [3:0]  valid_prev;
  logic [8:0]  queue [4][DEPTH];
  logic [3:0]  write_ptr [4];
  logic [3:0]  read_ptr [4];

  // Word under construction
  logic        held_valid;
  logic        held_first;
  logic [31:0] held_data;
  logic        burst_open;

  // Wait for idle lanes after reset
  logic        accepting;
  logic [2:0]  idle_count;

  logic [3:0]  present;
  logic [3:0]  at_end;
  logic [3:0]  push;
  logic [3:0]  pop;
  logic [8:0]  push_entry [4];
  logic [31:0] formed_data;
  logic        form;
  logic        all_end;

  // Capture the pins on the free-running clock
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= lane_valid;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_capture
    always_ff @(posedge rx_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q[8*l +: 8] <= '0;
      end else if (lane_valid[l]) begin
        data_q[8*l +: 8] <= lane_data[8*l +: 8];
      end
    end
  end

  // Look at the queue heads
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      present[l] = write_ptr[l] != read_ptr[l];
      at_end[l] = queue[l][read_ptr[l][2:0]][8];
      formed_data[8*l +: 8] = at_end[l] ? 8'h00 : queue[l][read_ptr[l][2:0]][7:0];
    end
  end

  assign all_end = (&present) && (&at_end);
  assign form = (&present) && !(&at_end);

  // Push bytes and end markers
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      push[l] = accepting && (valid_q[l] || valid_prev[l]) && (write_ptr[l] - read_ptr[l] != 4'(DEPTH));
      push_entry[l] = valid_q[l] ? {1'b0, data_q[8*l +: 8]} : 9'h100;
      pop[l] = form ? !at_end[l] : all_end;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_prev <= '0;
    end else begin
      valid_prev <= valid_q;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_queue
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          queue[l][e] <= '0;
        end else if (push[l] && write_ptr[l][2:0] == e) begin
          queue[l][e] <= push_entry[l];
        end
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr[l] <= '0;
      end else if (push[l]) begin
        write_ptr[l] <= write_ptr[l] + 4'd1;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_ptr[l] <= '0;
      end else if (pop[l]) begin
        read_ptr[l] <= read_ptr[l] + 4'd1;
      end
    end
  end

  // Hold each word for one cycle to learn whether it ends the burst
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      burst_open <= 1'b0;
    end else if (form) begin
      held_valid <= 1'b1;
      burst_open <= 1'b1;
    end else if (all_end) begin
      held_valid <= 1'b0;
      burst_open <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_first <= 1'b0;
      held_data <= '0;
    end else if (form) begin
      held_first <= !burst_open;
      held_data <= formed_data;
    end
  end

  // Count idle cycles after reset
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      idle_count <= '0;
    end else if (!accepting) begin
      if (|valid_q) begin
        idle_count <= '0;
      end else if (idle_count == 3'd7) begin
        accepting <= 1'b1;
      end else begin
        idle_count <= idle_count + 3'd1;
      end
    end
  end

  assign word_valid = held_valid && (form || all_end);
  assign word_first = held_first;
  assign word_last = all_end;
  assign word_data = held_data;

  always_comb begin
    busy = (|valid_q) || (|valid_prev) || held_valid || !accepting;
    for (int l = 0; l < 4; l++) begin
      busy = busy || present[l];
    end
  end

endmodule
