// Verdict path from the lanes to the bin word
module bin_merge
  import okanagan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Command sampled at the pin and one cycle later
  input  logic        seq_cmd_valid,
  input  logic        command_taken,

  // Lane verdicts and the site of each lane
  input  logic        verdict_valid [LANES],
  input  logic [3:0]  verdict_code [LANES],
  input  logic [1:0]  lane_site [LANES],

  // Sequencer pins
  output logic        seq_bin_valid,
  output logic [15:0] seq_bin
);

  logic             spine_valid [LANES];
  logic [3:0]       spine_code [LANES];
  logic [1:0]       discard_count;
  logic             discard;
  logic             merge_valid;
  logic [15:0]      merge_bin;
  logic             any_verdict;
  logic [15:0]      merged;

  // Output registers, placed at the east edge on an early clock branch
  logic             bin_out_valid;
  logic [15:0]      bin_out;

  // Discard the three spine loads after a capture, which lanes launched before they saw the command
  assign discard = command_taken || discard_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (command_taken) begin
      discard_count <= 2'd2;
    end else if (discard_count != '0) begin
      discard_count <= discard_count - 2'd1;
    end
  end

  // Spine register
  for (genvar n = 0; n < LANES; n++) begin : g_spine
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spine_valid[n] <= 1'b0;
      end else begin
        spine_valid[n] <= verdict_valid[n] && !discard;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spine_code[n] <= '0;
      end else if (verdict_valid[n]) begin
        spine_code[n] <= verdict_code[n];
      end
    end
  end

  // Merge verdicts by site, the highest code winning
  always_comb begin
    any_verdict = 1'b0;
    merged = '0;
    for (int n = 0; n < LANES; n++) begin
      any_verdict = any_verdict || spine_valid[n];
    end
    for (int s = 0; s < SITES; s++) begin
      for (int n = 0; n < LANES; n++) begin
        if (spine_valid[n] && lane_site[n] == 2'(s) && spine_code[n] > merged[4*s +: 4]) begin
          merged[4*s +: 4] = spine_code[n];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= any_verdict && !command_taken;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_bin <= '0;
    end else if (any_verdict) begin
      merge_bin <= merged;
    end
  end

  // Clear the output in the edge that samples a command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_out_valid <= 1'b0;
    end else begin
      bin_out_valid <= merge_valid && !seq_cmd_valid && !command_taken;
    end
  end

  // Load every cycle, so that no clock gate delays the early branch of these registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_out <= '0;
    end else begin
      bin_out <= (merge_valid && !seq_cmd_valid && !command_taken) ? merge_bin : '0;
    end
  end

  assign seq_bin_valid = bin_out_valid;
  assign seq_bin = bin_out;

  // Every verdict reaches the bin word three cycles later unless a command comes between
  for (genvar n = 0; n < LANES; n++) begin : g_check
    a_verdict_latency : assert property (@(posedge clk) disable iff (!rst_n)
                                         !$past(verdict_valid[n], 3)
                                         || command_taken || $past(command_taken, 1) || $past(command_taken, 2)
                                         || $past(command_taken, 3) || $past(command_taken, 4) || $past(command_taken, 5)
                                         || (seq_bin_valid && seq_bin[4*$past(lane_site[n], 3) +: 4] >= $past(verdict_code[n], 3)));
  end

endmodule
