include = "signoff/concentrator.limits.toml"
design = "designs/concentrator_eco.json"

[files]
synth = "build/eco/concentrator/synth.v"
def = "build/eco/concentrator/final.def"
gds = "build/eco/concentrator/final.gds"

# The kit's main rules; the extra rules are left out over 10,000 cells, as a release run does, since
# on this 7.75 mm2 die they ran for over two hours without ending
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "stats_lane"
lef = "build/stats_lane/abstract/stats_lane.lef"
gds = "build/stats_lane/stats_lane.gds"
lib = { slow = "build/stats_lane/abstract/stats_lane_slow.lib", typical = "build/stats_lane/abstract/stats_lane_typ.lib", fast = "build/stats_lane/abstract/stats_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/concentrator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/concentrator.shift.sdc"]

# Scan ports in functional mode, against the mean clock arrival
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The sequencer port is timed against the clock pin, so its capture and output registers sit on
# an early branch of the tree near the east edge, about 1 ns ahead of the other registers
[[timing.offset]]
name = ["u_step_path.cmd_capture*", "u_bin_merge.bin_out*"]
reason = "sequencer port registers on the early clock branch, so that the 2.6 ns left of the 4.9 ns budget covers their insertion, clock to output and the port buffer"

# The chip feeds each rail through three taps on each edge bus, at one sixth, one half and five
# sixths of the die width
[power]
sources.VDD = [["TopMetal1", 581.84, 2207.92], ["TopMetal1", 1745.52, 2207.92], ["TopMetal1", 2909.20, 2207.92], ["TopMetal1", 581.84, 36.42], ["TopMetal1", 1745.52, 36.42], ["TopMetal1", 2909.20, 36.42]]
sources.VSS = [["TopMetal1", 581.84, 2186.22], ["TopMetal1", 1745.52, 2186.22], ["TopMetal1", 2909.20, 2186.22], ["TopMetal1", 581.84, 14.72], ["TopMetal1", 1745.52, 14.72], ["TopMetal1", 2909.20, 14.72]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout"

# Each lane takes the raw core_rst_n and releases it through its own synchroniser, which the
# lane's sign-off checks
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*.core_rst_n"]
modes = ["func"]
reason = "each lane synchronises core_rst_n itself, and its own sign-off checks that synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through two-stage synchronisers in the domains that use it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronisers so that scan controls every reset"

# Reorder buffer pointers: each side passes its Gray-coded pointer to the other through two-stage
# synchronisers
[[crossing]]
scheme = "synchroniser"
from = ["u_site*.u_buffer.read_gray", "u_site*.u_buffer.write_gray"]
reason = "Gray-coded reorder buffer pointers, each through a two-stage synchroniser into the other clock's domain"

# End-of-burst bits beside each reorder buffer, written on rx_clk and read on core_clk
[[crossing]]
scheme = "qualified"
from = ["u_site*.u_buffer.tag_group"]
to = ["u_site*.u_buffer.issued_tag"]
reason = "end-of-burst bits held in flops beside the buffer; the read side selects an entry only once the synchronised write pointer has passed it, so the bit is stable when read"

# Deliberate faults of the power and flat timing checks, which run on this top, planted in the lane's
# routed netlist that the flow exports for the own checks
[[fault]]
name = "lane_root_gate_open"
build = "tclsh tests/faults/lane_root_gate_on.tcl build/stats_lane/views/stats_lane.v"
command = "make check-power"
says = "idle power is"
needs = ["build/stats_lane/views/stats_lane.v", "build/stats_lane/views/stats_lane_typ.spef", "build/eco/concentrator/views/concentrator.v", "build/eco/concentrator/views/concentrator_typ.spef"]

[[fault]]
name = "lane_hold_cells_swapped"
build = "tclsh tests/faults/lane_hold_buffers_out.tcl build/stats_lane/views/stats_lane.v"
command = "make check-flat-timing"
says = "hold slack"
needs = ["build/stats_lane/views/stats_lane.v", "build/stats_lane/views/stats_lane_slow.spef", "build/stats_lane/views/stats_lane_fast.spef", "build/eco/concentrator/views/concentrator.v", "build/eco/concentrator/views/concentrator_slow.spef", "build/eco/concentrator/views/concentrator_fast.spef"]

# Release 1.1's routed top is the start. Ports, pins, outline, placement and clock tree stay, apart
# from the ECO's own cells.
[frozen]
start = "build/concentrator/12_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["site_bins_*_gate", "u_register_block.site_bins*", "u_register_block.bin_toggle*", "u_register_block.bin_seen*"]
reason = "the ECO's five new leaf gates and 18 new registers join the clock tree; no clock cell of release 1.1 is changed"

# Targets of the ECO, twice the plan's estimate of 114 cells and 200 rerouted nets
[[goal]]
figure = "cells_added"
max = 228

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
