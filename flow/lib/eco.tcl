# Timing ECO on the routed block

source [file dirname [info script]]/common.tcl
open_stage 11_final $timing_corners
set block_db [ord::get_db_block]

# Time the routed block on extracted wires. The constraints time ports against the mean clock
# arrival of chosen registers, which open_stage picked before any wire was extracted: one picked
# that way stood 1.3 ns off the extracted mean, and the ECO then repaired the top's scan_out and
# register ports against the wrong edge (run 54). Read them again on the extracted wires.
stage_parasitics
read_constraints
stage_parasitics
report_stage 12_eco_before

# Take the fill out, so that new and larger cells find room, and open an incremental route
remove_fillers
global_route -start_incremental

# Note each cell's master, then repair what the block's script asks for
set masters [dict create]
foreach inst [$block_db getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $flow_dir/$block/eco.tcl

# Hold the unchanged cells where they stand, so that only new and resized cells move
set held {}
set changed 0
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $changed new or resized cells"

# Route the touched nets again, globally and in detail
global_route -end_incremental
detailed_route -output_drc $block_dir/12_eco.drc.rpt -verbose 1
check_antennas

# Fill again, and write the database and DEF ahead of extraction
filler_placement $fill_cells
global_connect
save_stage 12_eco

stage_parasitics
report_stage 12_eco
report_tree 12_eco
