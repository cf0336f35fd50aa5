include = "signoff/stats_lane.limits.toml"
design = "designs/stats_lane.json"

[files]
synth = "build/stats_lane/synth.v"
def = "build/stats_lane/12_eco.def"
gds = "build/stats_lane/stats_lane.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the configuration bus is the register port's 32 bits, and no lane register is wider than 24"

[[mode]]
name = "func"
sdc = ["constraints/stats_lane.func.sdc"]

[[mode]]
name = "func150"
sdc = ["constraints/stats_lane.func150.sdc"]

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
modes = ["func", "func150"]
reason = "asynchronous reset, released through the lane's own two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchroniser so that scan controls the reset"

# Deliberate faults that the project's own checks must catch
# A copy of a project over 3 GB lacks the large built files, so the faults that read a layout
# stage of the lane name its databases
[[fault]]
name = "bank_turned"
patch = "tests/faults/bank_turned.patch"
build = "make build/stats_lane/6_repair.odb"
command = "make check-floorplan CHECK_STAGE=6_repair"
says = ": MX, signal pins up to"
needs = ["build/stats_lane/*.odb"]

[[fault]]
name = "chain_short"
patch = "tests/faults/chain_short.patch"
build = "make build/stats_lane/6_repair.odb"
command = "make check-scan CHECK_STAGE=6_repair"
says = "unchained flops:"
needs = ["build/stats_lane/*.odb"]

[[fault]]
name = "counter_ungated"
patch = "tests/faults/counter_ungated.patch"
build = "make build/stats_lane/synth.v"
command = "make check-gating"
says = "clock gating check failed"

[[fault]]
name = "netlist_gate_swapped"
build = "sh tests/faults/netlist_gate_swapped.sh"
command = "make lec-lane"
says = "equivalence exit 1"

# Deliberate faults of the scan shift and four-state reset checks, planted in the routed netlist
# that the flow exports for the own checks
[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/faults/cut_scan_chain.tcl build/stats_lane/views/stats_lane.v"
command = "make check-scan-shift CHECK_LEVELS=stats_lane"
says = "pattern never seen at scan_out"
needs = ["build/stats_lane/views/stats_lane.v"]

[[fault]]
name = "queue_count_without_reset"
build = "tclsh tests/faults/drop_queue_reset.tcl build/stats_lane/views/stats_lane.v"
command = "make check-xprop CHECK_LEVELS=stats_lane"
says = "pix_ready: unknown in"
needs = ["build/stats_lane/views/stats_lane.v"]


# Clock and port budgets of the 150 MHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func150"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.200]

[[timing.port]]
name = "*"
modes = ["func150"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_2"
load_ff = 20
