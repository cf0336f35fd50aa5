kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 15.037
uncertainty_ns = [0.05, 0.452]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
against = "pin"

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 6.8]

[[timing.port]]
name = "rx_valid*"
modes = ["func"]
input_ns = [0.0, 6.8]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_site_mpixels_per_s"
min = 200

# 150 MHz grade (release 2.0): the sequencer port at 65% of the 6.667 ns period, against the clock pin as in func
[[timing.port]]
name = "seq_*"
modes = ["func150"]
input_ns = [0.0, 4.333]
output_ns = [0.0, 4.333]
against = "pin"
