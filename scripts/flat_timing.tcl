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

# Read the mode's constraints as sign-off reads them, behind a built tree, or the handed-off ones
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  read_sdc $::env(FLAT_SDC)
} else {
  read_sdc constraints/concentrator.$mode.sdc
}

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

# Clock arrival at the registers on both sides of each lane's ports: the top's registers that launch
# into the lane's inputs and the lane's port registers that capture them, then the lane's registers
# behind its outputs and the top's registers that capture those
if {![info exists ::env(FLAT_CLOCK_REPORT)] || $::env(FLAT_CLOCK_REPORT) eq ""} {
  exit 0
}
set arrival_property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
set lane_names [lmap lane $lanes {get_full_name $lane}]

# Map each register to its clock pin
set clock_pin_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  dict set clock_pin_of [string range $name 0 [string last / $name]-1] $pin
}

# Return the clock pins of the registers that own the given pins, inside one lane or at the top
proc register_clock_pins {pins scope} {
  set found [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [string range $name 0 [string last / $name]-1]
    if {![dict exists $::clock_pin_of $cell]} {
      continue
    }
    set parent [lindex [split $cell /] 0]
    set owner [expr {$parent in $::lane_names ? $parent : "top"}]
    if {$owner eq $scope} {
      dict set found $cell [dict get $::clock_pin_of $cell]
    }
  }
  return $found
}

# Return count, min, mean and max of the clock arrivals, with none for a group without any
proc arrival_figures {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $::arrival_property]
    if {[string is double -strict $value] && abs($value) < 1e30} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {0 none none none}
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Collect the four groups of each lane and of all lanes together
set groups {{top launch} {lane ports} {lane launch} {top capture}}
set members [dict create]
foreach group $groups {
  dict set members all $group {}
}
foreach lane $lane_names {
  set inputs [get_pins -filter "direction == input" [lmap port {pix_* step_* cfg_*} {string cat $lane / $port}]]
  set outputs [get_pins [lmap port {pix_ready verdict_* cfg_ack cfg_rdata*} {string cat $lane / $port}]]
  dict set members $lane {top launch} \
    [register_clock_pins [get_fanin -to $inputs -startpoints_only -flat] top]
  dict set members $lane {lane ports} [dict filter $clock_pin_of key $lane/u_ports*]
  dict set members $lane {lane launch} \
    [register_clock_pins [get_fanin -to $outputs -startpoints_only -flat] $lane]
  dict set members $lane {top capture} \
    [register_clock_pins [get_fanout -from $outputs -endpoints_only -flat] top]
  foreach group $groups {
    dict set members all $group [dict merge [dict get $members all $group] [dict get $members $lane $group]]
  }
}

# Write the arrivals and the mean skew across each side of the ports
set report [open $::env(FLAT_CLOCK_REPORT) w]
puts $report "flat clock, mode $mode, corner $corner, $arrival_property at register clock pins"
puts $report "lanes $lane_names"
foreach scope [concat $lane_names all] {
  foreach group $groups {
    lassign [arrival_figures [dict values [dict get $members $scope $group]]] count low mean high
    dict set means $scope $group $mean
    set figures [lmap value [list $low $mean $high] {
      if {$value eq "none"} {string cat none} else {format %.3f $value}
    }]
    set line [format "arrival %s %-7s %-11s %5d pins: min %s mean %s max %s ns" $corner $scope $group $count {*}$figures]
    puts $report $line
    puts "flat clock: $line"
  }
  foreach {capture launch} {{lane ports} {top launch} {top capture} {lane launch}} {
    set capture_mean [dict get $means $scope $capture]
    set launch_mean [dict get $means $scope $launch]
    set skew none
    if {$capture_mean ne "none" && $launch_mean ne "none"} {
      set skew [format %.3f [expr {$capture_mean - $launch_mean}]]
    }
    set line "skew $corner $scope $capture minus $launch: $skew ns"
    puts $report $line
    puts "flat clock: $line"
  }
}
close $report
