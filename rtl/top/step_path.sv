// Step command path from the east edge to the lanes
module step_path
  import okanagan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Sequencer pins
  input  logic        seq_cmd_valid,
  input  logic [15:0] seq_cmd,

  // Command taken, for the register block and the verdict path
  output logic        command_taken,
  output logic [15:0] command,

  // Lane step ports and crossbar selection
  output logic        step_valid [LANES],
  output logic        step_arm [LANES],
  output logic [1:0]  step_site [LANES],
  output logic [3:0]  step_frames [LANES]
);

  // Capture registers, placed at the east edge on an early clock branch
  logic        cmd_capture_valid;
  logic [15:0] cmd_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_capture_valid <= 1'b0;
      cmd_capture <= '0;
    end else begin
      cmd_capture_valid <= seq_cmd_valid;
      cmd_capture <= seq_cmd;
    end
  end

  assign command_taken = cmd_capture_valid;
  assign command = cmd_capture;

  // Spine register, one copy beside each lane
  for (genvar n = 0; n < LANES; n++) begin : g_spine
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_valid[n] <= 1'b0;
      end else begin
        step_valid[n] <= cmd_capture_valid;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_arm[n] <= 1'b0;
        step_site[n] <= '0;
        step_frames[n] <= '0;
      end else if (cmd_capture_valid) begin
        step_arm[n] <= cmd_capture[4 + n];
        step_site[n] <= cmd_capture[8 + 2*n +: 2];
        step_frames[n] <= cmd_capture[3:0];
      end
    end

    // Every command reaches every lane port two cycles after capture
    a_step_latency : assert property (@(posedge clk) disable iff (!rst_n)
                                      !$past(cmd_capture_valid)
                                      || (step_valid[n]
                                          && step_arm[n] == $past(cmd_capture[4 + n])
                                          && step_site[n] == $past(cmd_capture[8 + 2*n +: 2])
                                          && step_frames[n] == $past(cmd_capture[3:0])));

    a_step_no_extra : assert property (@(posedge clk) disable iff (!rst_n)
                                       !step_valid[n] || $past(cmd_capture_valid));
  end

endmodule
