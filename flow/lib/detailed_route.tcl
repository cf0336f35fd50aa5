# Detailed route

source [file dirname [info script]]/common.tcl
open_stage 9_groute $timing_corners

# Route along the guides of the global route stage
read_guides $block_dir/9_groute.guide
detailed_route -output_drc $block_dir/10_route.drc.rpt -verbose 1
mark_stage routed
check_antennas

stage_parasitics
report_stage 10_route
save_stage 10_route
