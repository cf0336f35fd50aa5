# Clock tree and timing repair

source [file dirname [info script]]/common.tcl
open_stage 7_1_spares $timing_corners

# Build the block's trees
source $flow_dir/$block/clock.tcl
mark_stage clock_tree_built

# Read the constraints again, so that the clock propagates and ports count from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[llength [info procs flow_constraints]]} {
  flow_constraints
}
estimate_parasitics -placement
report_tree 8_clock

# Repair setup, then hold at every corner, then legalise
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_clock
save_stage 8_clock
