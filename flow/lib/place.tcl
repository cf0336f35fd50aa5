# Timing-driven placement

source [file dirname [info script]]/common.tcl
open_stage 6_repair

# Place again under timing weights, from the first placement
global_placement -timing_driven -incremental -skip_io -density $place_density

# Repair again on the final places, then legalise
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_place
save_stage 7_place
