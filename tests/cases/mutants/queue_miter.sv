// The event queue beside its copy whose entries have no reset (event_queue_mutant, made from
// queue_entry_reset.patch). Valid, ready and busy must agree in every cycle, and the head's
// data while it is valid. The second miter also compares the head's data while it is not
// valid, where a reset after a write leaves the copies apart, so its proof must fail.
module queue_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [47:0] write_data,
  input  logic        pop,
  input  logic        flush,
  output logic        bad
);
  logic        valid_a, valid_b, ready_a, ready_b, busy_a, busy_b;
  logic [47:0] data_a, data_b;

  event_queue u_a (.clk, .rst_n, .write_valid, .write_data, .head_valid(valid_a), .head_data(data_a), .pop,
    .flush, .ready(ready_a), .busy(busy_a));
  event_queue_mutant u_b (.clk, .rst_n, .write_valid, .write_data, .head_valid(valid_b), .head_data(data_b), .pop,
    .flush, .ready(ready_b), .busy(busy_b));

  assign bad = valid_a != valid_b || ready_a != ready_b || busy_a != busy_b || (valid_a && data_a != data_b);
endmodule

module queue_miter_any_cycle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [47:0] write_data,
  input  logic        pop,
  input  logic        flush,
  output logic        bad
);
  logic        valid_a, valid_b, ready_a, ready_b, busy_a, busy_b;
  logic [47:0] data_a, data_b;

  event_queue u_a (.clk, .rst_n, .write_valid, .write_data, .head_valid(valid_a), .head_data(data_a), .pop,
    .flush, .ready(ready_a), .busy(busy_a));
  event_queue_mutant u_b (.clk, .rst_n, .write_valid, .write_data, .head_valid(valid_b), .head_data(data_b), .pop,
    .flush, .ready(ready_b), .busy(busy_b));

  assign bad = data_a != data_b;
endmodule
