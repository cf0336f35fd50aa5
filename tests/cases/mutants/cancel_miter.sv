// Lane control with check_low as the column check gives it, and as the drawn mutant that leaves
// check_cancel out of check_low gives it: one more pulse in the cycle after a command, when a
// group with a low column was in the last compare stage. Every output must agree in every
// cycle. In the second miter the pulse may come in any cycle, so its proof must fail.
module cancel_miter
  import okanagan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_valid,
  input  logic        step_arm,
  input  logic [1:0]  step_site,
  input  logic [3:0]  step_frames,
  input  logic        head_valid,
  input  logic [1:0]  head_site,
  input  logic [1:0]  head_kind,
  input  logic [19:0] head_data,
  input  logic [11:0] head_line,
  input  logic [10:0] head_pair,
  input  logic        head_error,
  input  logic [3:0]  bank_busy,
  input  logic        check_done,
  input  logic        check_low,
  input  logic        check_high,
  input  logic        sum_read_valid,
  input  logic [23:0] sum_read_data,
  input  logic [23:0] hot_limit,
  input  logic [23:0] dead_limit,
  input  logic [23:0] hot_count,
  input  logic [23:0] dead_count,
  input  logic [23:0] pixel_count,
  input  logic [15:0] fail_count,
  input  logic [23:0] histogram_data,
  input  logic [31:0] fail_data,
  input  logic [23:0] limit_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [23:0] cfg_wdata,
  input  logic        low_in_last_stage,
  output logic        bad
);
  logic cancelled;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cancelled <= 1'b0;
    else cancelled <= step_valid && low_in_last_stage;
  end

  logic [160:0] a, b;

  lane_control u_a (.clk, .rst_n, .step_valid, .step_arm, .step_site, .step_frames, .head_valid, .head_site,
    .head_kind, .head_data, .head_line, .head_pair, .head_error, .head_pop(a[0]), .pair_valid(a[1]),
    .pair_data(a[21:2]), .pair_line(a[33:22]), .pair_index(a[43:34]), .pair_first_line(a[44]), .step_begin(a[45]),
    .frame_index(a[49:46]), .bank_busy, .check_start(a[50]), .check_pairs(a[61:51]), .check_cancel(a[62]),
    .check_done, .check_low(check_low), .check_high, .sum_read_start(a[63]), .sum_read_column(a[74:64]),
    .sum_read_valid, .sum_read_data, .limit_copy(a[75]), .limit_write(a[76]), .limit_write_index(a[79:77]),
    .limit_write_data(a[103:80]), .hot_limit, .dead_limit, .hot_count, .dead_count, .pixel_count, .fail_count,
    .histogram_read(a[104]), .histogram_bin(a[110:105]), .histogram_data, .fail_read(a[111]), .fail_entry(a[114:112]),
    .fail_second(a[115]), .fail_data, .limit_read(a[116]), .limit_index(a[120:117]), .limit_data, .cfg_valid,
    .cfg_write, .cfg_addr, .cfg_wdata, .cfg_ack(a[121]), .cfg_rdata(a[153:122]), .verdict_valid(a[154]),
    .verdict_code(a[158:155]), .busy(a[159]), .queue_flush(a[160]));

  lane_control u_b (.clk, .rst_n, .step_valid, .step_arm, .step_site, .step_frames, .head_valid, .head_site,
    .head_kind, .head_data, .head_line, .head_pair, .head_error, .head_pop(b[0]), .pair_valid(b[1]),
    .pair_data(b[21:2]), .pair_line(b[33:22]), .pair_index(b[43:34]), .pair_first_line(b[44]), .step_begin(b[45]),
    .frame_index(b[49:46]), .bank_busy, .check_start(b[50]), .check_pairs(b[61:51]), .check_cancel(b[62]),
    .check_done, .check_low(check_low || cancelled), .check_high, .sum_read_start(b[63]), .sum_read_column(b[74:64]),
    .sum_read_valid, .sum_read_data, .limit_copy(b[75]), .limit_write(b[76]), .limit_write_index(b[79:77]),
    .limit_write_data(b[103:80]), .hot_limit, .dead_limit, .hot_count, .dead_count, .pixel_count, .fail_count,
    .histogram_read(b[104]), .histogram_bin(b[110:105]), .histogram_data, .fail_read(b[111]), .fail_entry(b[114:112]),
    .fail_second(b[115]), .fail_data, .limit_read(b[116]), .limit_index(b[120:117]), .limit_data, .cfg_valid,
    .cfg_write, .cfg_addr, .cfg_wdata, .cfg_ack(b[121]), .cfg_rdata(b[153:122]), .verdict_valid(b[154]),
    .verdict_code(b[158:155]), .busy(b[159]), .queue_flush(b[160]));

  assign bad = a != b;
endmodule

module cancel_miter_any_cycle
  import okanagan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_valid,
  input  logic        step_arm,
  input  logic [1:0]  step_site,
  input  logic [3:0]  step_frames,
  input  logic        head_valid,
  input  logic [1:0]  head_site,
  input  logic [1:0]  head_kind,
  input  logic [19:0] head_data,
  input  logic [11:0] head_line,
  input  logic [10:0] head_pair,
  input  logic        head_error,
  input  logic [3:0]  bank_busy,
  input  logic        check_done,
  input  logic        check_low,
  input  logic        check_high,
  input  logic        sum_read_valid,
  input  logic [23:0] sum_read_data,
  input  logic [23:0] hot_limit,
  input  logic [23:0] dead_limit,
  input  logic [23:0] hot_count,
  input  logic [23:0] dead_count,
  input  logic [23:0] pixel_count,
  input  logic [15:0] fail_count,
  input  logic [23:0] histogram_data,
  input  logic [31:0] fail_data,
  input  logic [23:0] limit_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [23:0] cfg_wdata,
  input  logic        low_in_last_stage,
  output logic        bad
);
  logic cancelled;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cancelled <= 1'b0;
    else cancelled <= low_in_last_stage;
  end

  logic [160:0] a, b;

  lane_control u_a (.clk, .rst_n, .step_valid, .step_arm, .step_site, .step_frames, .head_valid, .head_site,
    .head_kind, .head_data, .head_line, .head_pair, .head_error, .head_pop(a[0]), .pair_valid(a[1]),
    .pair_data(a[21:2]), .pair_line(a[33:22]), .pair_index(a[43:34]), .pair_first_line(a[44]), .step_begin(a[45]),
    .frame_index(a[49:46]), .bank_busy, .check_start(a[50]), .check_pairs(a[61:51]), .check_cancel(a[62]),
    .check_done, .check_low(check_low), .check_high, .sum_read_start(a[63]), .sum_read_column(a[74:64]),
    .sum_read_valid, .sum_read_data, .limit_copy(a[75]), .limit_write(a[76]), .limit_write_index(a[79:77]),
    .limit_write_data(a[103:80]), .hot_limit, .dead_limit, .hot_count, .dead_count, .pixel_count, .fail_count,
    .histogram_read(a[104]), .histogram_bin(a[110:105]), .histogram_data, .fail_read(a[111]), .fail_entry(a[114:112]),
    .fail_second(a[115]), .fail_data, .limit_read(a[116]), .limit_index(a[120:117]), .limit_data, .cfg_valid,
    .cfg_write, .cfg_addr, .cfg_wdata, .cfg_ack(a[121]), .cfg_rdata(a[153:122]), .verdict_valid(a[154]),
    .verdict_code(a[158:155]), .busy(a[159]), .queue_flush(a[160]));

  lane_control u_b (.clk, .rst_n, .step_valid, .step_arm, .step_site, .step_frames, .head_valid, .head_site,
    .head_kind, .head_data, .head_line, .head_pair, .head_error, .head_pop(b[0]), .pair_valid(b[1]),
    .pair_data(b[21:2]), .pair_line(b[33:22]), .pair_index(b[43:34]), .pair_first_line(b[44]), .step_begin(b[45]),
    .frame_index(b[49:46]), .bank_busy, .check_start(b[50]), .check_pairs(b[61:51]), .check_cancel(b[62]),
    .check_done, .check_low(check_low || cancelled), .check_high, .sum_read_start(b[63]), .sum_read_column(b[74:64]),
    .sum_read_valid, .sum_read_data, .limit_copy(b[75]), .limit_write(b[76]), .limit_write_index(b[79:77]),
    .limit_write_data(b[103:80]), .hot_limit, .dead_limit, .hot_count, .dead_count, .pixel_count, .fail_count,
    .histogram_read(b[104]), .histogram_bin(b[110:105]), .histogram_data, .fail_read(b[111]), .fail_entry(b[114:112]),
    .fail_second(b[115]), .fail_data, .limit_read(b[116]), .limit_index(b[120:117]), .limit_data, .cfg_valid,
    .cfg_write, .cfg_addr, .cfg_wdata, .cfg_ack(b[121]), .cfg_rdata(b[153:122]), .verdict_valid(b[154]),
    .verdict_code(b[158:155]), .busy(b[159]), .queue_flush(b[160]));

  assign bad = a != b;
endmodule
