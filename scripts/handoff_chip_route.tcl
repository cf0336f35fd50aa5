# Chip trial route

set report [open $::env(TRIAL_REPORT) w]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(TRIAL_LEF)
read_def $::env(TRIAL_DEF)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Route every pin's net below TopMetal1, which the block obstructs
# A pin that the router can't reach stops global routing with an error, which the report takes as
# the verdict.
set_routing_layers -signal Metal2-Metal5
if {[catch {global_route} message]} {
  puts $report "FAIL: global route stopped: $message"
  close $report
  exit
}
detailed_route -output_drc $::env(TRIAL_DRC)

# Count nets without wires and the router's violations
set unrouted 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts $report "[$net getName]: no wire"
  }
}
set violations [detailed_route_num_drvs]
set figures "$nets nets to the block's pins, $unrouted without wire, $violations routing violations"
puts "chip trial: $figures"
if {$unrouted || $violations} {
  puts $report "FAIL: $figures"
} else {
  puts $report "PASS: $figures"
}
close $report
