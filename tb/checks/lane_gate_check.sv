// Lane root gate check
module lane_gate_check (
  input logic core_clk,
  input logic core_rst_n,
  input logic pix_valid,
  input logic step_valid,
  input logic step_arm,
  input logic cfg_valid,
  input logic cfg_ack,
  input logic verdict_valid,
  input logic gate_enable
);

  // Edges after the last one with core_rst_n low: two for the lane's reset synchroniser, one for
  // the event queue's ready flag
  localparam int RESET_EDGES = 3;

  // Edges after a verdict in which a command still drops it
  localparam int VERDICT_WINDOW = 5;

  // Drain after the last transfer or command: up to eight queued events, one an edge once the
  // lane is idle. Events that waited during the column check drain after the verdict.
  localparam int INPUT_EDGES = 9;
  localparam int VERDICT_EDGES = 7;

  int edge_number;
  bit started;
  int reset_edge;
  int input_edge;
  int verdict_edge;
  bit port_held;
  bit pix_held;
  bit pix_queued;
  bit command_held;
  bit arm_held;
  bit command_acting;
  bit arm_acting;
  bit step_open;
  bit request_open;
  int open_edges;
  int input_tail;
  int verdict_tail;
  bit in_reset;
  bit taken;
  bit must_open;
  bit may_open;
  int since_input;
  int since_verdict;

  function automatic string last_edge(int edge_index);
    return edge_index < 0 ? "never" : $sformatf("at edge %0d", edge_index);
  endfunction

  always @(posedge core_clk) begin
    edge_number++;
    if (!core_rst_n) begin
      started = 1'b1;
      reset_edge = edge_number;
    end

    if (started) begin
      in_reset = edge_number - reset_edge <= RESET_EDGES;
      if (verdict_valid) verdict_edge = edge_number;
      since_input = edge_number - input_edge;
      since_verdict = edge_number - verdict_edge;

      // Follow the step state, which a command sets two edges after the lane's port samples it
      if (in_reset) begin
        step_open = 1'b0;
        request_open = 1'b0;
      end else if (command_acting) begin
        step_open = arm_acting;
      end else if (verdict_valid) begin
        step_open = 1'b0;
      end

      // Work that the enable must cover, and the drain after it
      must_open = in_reset || port_held || pix_queued || step_open || request_open
               || since_verdict <= VERDICT_WINDOW;
      may_open = must_open || since_input <= INPUT_EDGES || since_verdict <= VERDICT_EDGES;

      if (gate_enable) begin
        open_edges++;
        if (!must_open && input_edge >= verdict_edge && since_input > input_tail) begin
          input_tail = since_input;
        end
        if (!must_open && verdict_edge > input_edge && since_verdict > verdict_tail) begin
          verdict_tail = since_verdict;
        end
      end

      if (gate_enable && !may_open) begin
        $error("gate rule: %m: root gate held open at edge %0d, last transfer or command %s, last verdict %s",
               edge_number, last_edge(input_edge), last_edge(verdict_edge));
      end
      if (!gate_enable && must_open) begin
        $error("gate rule: %m: root gate closed at edge %0d with work in flight %s",
               edge_number, $sformatf("(reset %0b, step %0b, request %0b, port %0b, queue %0b, last verdict %s)",
               in_reset, step_open, request_open, port_held, pix_queued, last_edge(verdict_edge)));
      end

      // Record what the port registers take at this edge, nothing until the lane leaves reset
      taken = edge_number - reset_edge >= RESET_EDGES;
      if (taken && (pix_valid || step_valid)) input_edge = edge_number;
      if (cfg_ack) request_open = 1'b0;
      if (taken && cfg_valid) request_open = 1'b1;
      port_held = taken && (pix_valid || step_valid || cfg_valid);
      pix_queued = pix_held;
      pix_held = taken && pix_valid;
      command_acting = command_held;
      arm_acting = arm_held;
      command_held = taken && step_valid;
      arm_held = step_arm;
    end
  end

  initial begin
    reset_edge = -1000;
    input_edge = -1000;
    verdict_edge = -1000;
  end

  final begin
    $display("gate rule: %m: %0d of %0d edges open, longest drain %0d edges after a transfer or command, %0d %s",
             open_edges, edge_number, input_tail, verdict_tail, "after a verdict");
  end

endmodule
