// Site branch gate check
module site_gate_check (
  input logic       rx_clk,
  input logic       rx_rst_n,
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       rx_reset_core_n,
  input logic [3:0] lane_valid,
  input logic       event_valid,
  input logic [6:0] count_events,
  input logic       rx_enable,
  input logic       core_enable
);

  // Receive edges after the last byte: the lane that ends last pushes its end marker two edges
  // later, and a lane with one byte more forms a last word ahead of the end of the burst
  localparam int RECEIVE_EDGES = 4;

  // Core edges after the last activity of the site: 256 buffer entries and six words read ahead,
  // skipped one an edge when they send no event, behind the crossing and the parser
  localparam int CORE_EDGES = 280;

  // Idle receive edges after reset before the de-skew logic takes a burst
  localparam int IDLE_EDGES = 8;

  int receive_edge_number;
  bit receive_started;
  int byte_edge;
  bit byte_held;
  bit byte_pushed;
  bit accepting;
  int idle_count;
  int receive_count;
  int receive_open_edges;
  int receive_tail;

  int core_edge_number;
  bit core_started;
  int activity_edge;
  int receive_seen;
  bit rx_reset_before;
  bit core_running_before;
  int core_open_edges;
  int core_tail;
  bit receive_must_open;
  bit receive_may_open;
  bit core_must_open;
  bit core_may_open;

  function automatic string last_edge(int edge_index);
    return edge_index < 0 ? "never" : $sformatf("at edge %0d", edge_index);
  endfunction

  // Receive branch
  always @(posedge rx_clk) begin
    receive_edge_number++;
    if (!rx_rst_n) receive_started = 1'b1;

    if (receive_started) begin
      receive_must_open = !rx_rst_n || !accepting || byte_held || byte_pushed;
      receive_may_open = receive_must_open || receive_edge_number - byte_edge <= RECEIVE_EDGES;

      if (rx_enable) begin
        receive_open_edges++;
        if (!receive_must_open && receive_edge_number - byte_edge > receive_tail) begin
          receive_tail = receive_edge_number - byte_edge;
        end
      end

      if (rx_enable && !receive_may_open) begin
        $error("gate rule: %m: receive gate held open at rx edge %0d, last byte %s",
               receive_edge_number, last_edge(byte_edge));
      end
      if (!rx_enable && receive_must_open) begin
        $error("gate rule: %m: receive gate closed at rx edge %0d with bytes in flight (accepting %0b)",
               receive_edge_number, accepting);
      end

      // Follow the wait for idle lanes after reset
      if (!rx_rst_n) begin
        accepting = 1'b0;
        idle_count = 0;
      end else if (!accepting) begin
        if (byte_held) begin
          idle_count = 0;
        end else if (idle_count == IDLE_EDGES - 1) begin
          accepting = 1'b1;
        end else begin
          idle_count++;
        end
      end

      // Record this edge's samples
      byte_pushed = byte_held;
      byte_held = rx_rst_n && lane_valid != '0;
      if (lane_valid != '0 || !rx_rst_n) begin
        byte_edge = receive_edge_number;
        receive_count++;
      end
    end
  end

  // Core branch
  always @(posedge core_clk) begin
    core_edge_number++;
    if (!core_rst_n) core_started = 1'b1;

    if (core_started) begin
      // The parser holds its sample of the receive reset for one edge after the release
      core_must_open = event_valid || count_events != '0 || !rx_reset_core_n
                    || (rx_reset_before && core_running_before && core_rst_n);
      if (core_must_open || receive_count != receive_seen) activity_edge = core_edge_number;
      receive_seen = receive_count;
      core_may_open = core_must_open || core_edge_number - activity_edge <= CORE_EDGES;

      if (core_enable) begin
        core_open_edges++;
        if (!core_must_open && core_edge_number - activity_edge > core_tail) begin
          core_tail = core_edge_number - activity_edge;
        end
      end

      if (core_enable && !core_may_open) begin
        $error("gate rule: %m: core gate held open at edge %0d, last activity of the site %s",
               core_edge_number, last_edge(activity_edge));
      end
      if (!core_enable && core_must_open) begin
        $error("gate rule: %m: core gate closed at edge %0d with an event or counter pending",
               core_edge_number);
      end

      rx_reset_before = !rx_reset_core_n;
      core_running_before = core_rst_n;
    end
  end

  initial begin
    byte_edge = -1000;
    activity_edge = -1000;
  end

  final begin
    $display("gate rule: %m: receive gate %0d of %0d edges open, longest drain %0d edges after a byte",
             receive_open_edges, receive_edge_number, receive_tail);
    $display("gate rule: %m: core gate %0d of %0d edges open, longest drain %0d edges after %s",
             core_open_edges, core_edge_number, core_tail, "the last activity");
  end

endmodule
