// Pixel event queue
module event_queue #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  // Drop every held event and the one written at this edge
  input  logic             flush,

  output logic             ready,
  output logic             busy
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // Keep room for the event in the port register, one more while ready is seen high, and the
  // three that the crossbar may still send after ready falls.
  localparam int READY_LEVEL = DEPTH - 5;

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     take;
  logic                     store;

  assign take = pop && head_valid && !flush;
  assign store = write_valid && !flush;
  assign head_valid = count != '0;
  assign head_data = entries[read_pointer];
  assign count_next = flush ? '0 : count + COUNT_WIDTH'(store) - COUNT_WIDTH'(take);

  // Storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entries[index] <= '0;
      end else if (store && write_pointer == POINTER_WIDTH'(index)) begin
        entries[index] <= write_data;
      end
    end
  end

  // Move pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (flush) begin
        read_pointer <= write_pointer;
      end else if (take) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      ready <= count_next <= COUNT_WIDTH'(READY_LEVEL);
    end
  end

  assign busy = head_valid || !ready;

  // Check for overflow
  assert property (@(posedge clk) disable iff (!rst_n) !(store && count == COUNT_WIDTH'(DEPTH)))
    else $error("event queue overflow");

endmodule
