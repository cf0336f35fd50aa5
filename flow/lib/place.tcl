# Timing-driven placement

source [file dirname [info script]]/common.tcl
open_stage 6_repair

# Place again under timing weights, from the first placement
global_placement -timing_driven -incremental -skip_io -density $place_density

# Repair again on the final places, then legalise
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup with some slack in hand for the tree and the routes, then legalise the new cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_place
save_stage 7_place
