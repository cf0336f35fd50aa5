include = "signoff/stats_lane.limits.toml"
design = "designs/stats_lane.json"

[files]
synth = "build/stats_lane/synth.v"
def = "build/stats_lane/final.def"
gds = "build/stats_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/stats_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stats_lane.shift.sdc"]

# Lane port budgets: every input is captured by a port register and every output
# comes from one, so the spine keeps most of each cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the lane's own two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchroniser so that scan controls the reset"
