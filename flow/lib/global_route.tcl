# Global route with timing and antenna repair

source [file dirname [info script]]/common.tcl
open_stage 8_clock $timing_corners

# Keep tracks in hand on the lower layers, which pin access and the banks' blockage crowd
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Add what the block needs before its first route
if {[file exists $flow_dir/$block/route.tcl]} {
  source $flow_dir/$block/route.tcl
}

# Route, and judge overflow here, before the detailed router spends its time
global_route -congestion_report_file $block_dir/9_groute.congestion.rpt -verbose
mark_stage globally_routed
estimate_parasitics -global_routing
report_stage 9_groute_before_repair

# Repair on the routed wires, then legalise and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Protect long nets against antennas, then legalise the diodes and route again
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage 9_groute
write_guides $block_dir/9_groute.guide
save_stage 9_groute
