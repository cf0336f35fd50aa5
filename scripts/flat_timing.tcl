# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)

# Read the corner's cells and memories and both netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design concentrator

# Read parasitics, each lane copy's under its instance
read_spef $::env(TOP_SPEF)
set lanes [get_cells -filter "ref_name == stats_lane" *]
if {[llength $lanes] != 4} {
  puts "flat timing: [llength $lanes] lane instances, 4 expected"
  exit 1
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# Count the drivers that still have no parasitics
sta::with_output_to_variable annotation {report_parasitic_annotation}
set unannotated unknown
regexp {Found ([0-9]+) unannotated} $annotation -> unannotated
puts "flat timing: $unannotated drivers without parasitics"

# Read the mode's constraints as sign-off reads them, behind a built tree
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
read_sdc constraints/concentrator.$mode.sdc

# Split each check's endpoints into paths inside the design and paths from or to a top port. Ports
# are left to each level's sign-off, which times them against the mean clock arrival at that level's
# own registers; flat, the lanes' registers would move that mean.
proc split_slack {min_max} {
  set worst {internal 1e9 port 1e9}
  set total {internal 0.0 port 0.0}
  set ends {internal {} port {}}
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 10000000 -endpoint_path_count 1] {
    set kind internal
    if {[[get_property $end startpoint] is_top_level_port] || [[get_property $end endpoint] is_top_level_port]} {
      set kind port
    }
    set slack [expr {[$end slack] * 1e9}]
    if {$slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
      dict set ends $kind $end
    }
    if {$slack < 0} {
      dict set total $kind [expr {[dict get $total $kind] + $slack}]
    }
  }
  return [list $worst $total $ends]
}

lassign [split_slack max] setup_wns setup_tns setup_ends
lassign [split_slack min] hold_wns hold_tns hold_ends

# Write the figures and the worst path of each kind
set report [open $report_file w]
puts $report "flat timing, mode $mode, corner $corner"
puts $report [format "setup WNS %.3f ns, TNS %.3f ns" [dict get $setup_wns internal] [dict get $setup_tns internal]]
puts $report [format "hold WNS %.3f ns, TNS %.3f ns" [dict get $hold_wns internal] [dict get $hold_tns internal]]
puts $report [format "ports, not judged: setup WNS %.3f ns, hold WNS %.3f ns" [dict get $setup_wns port] \
  [dict get $hold_wns port]]
puts $report "drivers without parasitics: $unannotated"
close $report
foreach {check ends} [list setup $setup_ends hold $hold_ends] {
  foreach kind {internal port} {
    set end [dict get $ends $kind]
    if {$end eq ""} {
      continue
    }
    set report [open $report_file a]
    puts $report "\nWorst $kind $check path"
    close $report
    sta::redirect_file_append_begin $report_file
    sta::report_path_end $end
    sta::redirect_file_end
  }
}

puts [format "flat %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f; ports setup %.3f hold %.3f" $mode $corner \
  [dict get $setup_wns internal] [dict get $setup_tns internal] [dict get $hold_wns internal] [dict get $hold_tns internal] \
  [dict get $setup_wns port] [dict get $hold_wns port]]
