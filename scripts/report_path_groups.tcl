# Failing path groups of a routed stage

source [file dirname [info script]]/../flow/lib/common.tcl
open_stage $::env(REPORT_STAGE) slow
stage_parasitics
set report [open $::env(REPORT_FILE) w]
set limit [expr {[info exists ::env(REPORT_SLACK)] ? $::env(REPORT_SLACK) : 0.0}]

proc note {line} {
  puts $line
  puts $::report $line
}

# Name a path group after its start and end registers, with bit and copy numbers taken out
proc group_name {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {\$_[A-Z0-9_]+} $name {} name
  regsub -all {([a-z_])[0-9]+\.} $name {\1*.} name
  return $name
}

proc is_repeater {cell} {
  set master [get_property $cell ref_name]
  return [regexp {^sg13g2_(buf|inv)_} $master]
}

# Arrival of the clock at the register or SRAM that starts a path, 0 at a port
proc launch_arrival {pin} {
  if {[$pin is_top_level_port]} {
    return 0.0
  }
  foreach input [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
    if {[llength [get_property $input clocks]]} {
      return [expr {[get_property $input arrival_max_rise] * 1e-9}]
    }
  }
  return 0.0
}

# Split one path into launch clock, clock to output, logic, repeaters, wire and capture clock
proc path_parts {path_end} {
  set points [$path_end points]
  set first [[lindex $points 0] pin]
  set launch [launch_arrival $first]
  set start_delay [expr {[[lindex $points 0] arrival] - $launch}]
  set capture [$path_end target_clk_delay]
  set logic 0.0
  set repeaters 0.0
  set wire 0.0
  set depth 0
  set previous_time [[lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set time [$point arrival]
    set step [expr {$time - $previous_time}]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "input"} {
      set wire [expr {$wire + $step}]
    } elseif {[is_repeater [$pin instance]]} {
      set repeaters [expr {$repeaters + $step}]
    } else {
      set logic [expr {$logic + $step}]
      incr depth
    }
    set previous_time $time
  }
  return [list $launch $capture $start_delay $logic $depth $repeaters $wire]
}

set ns 1e9
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit]
note "setup at slow under [file tail $::env(FLOW_SDC)], endpoints with slack under $limit ns: [llength $ends]"
set groups [dict create]
foreach path_end $ends {
  set key "[group_name [get_property $path_end startpoint]] -> [group_name [get_property $path_end endpoint]]"
  dict lappend groups $key $path_end
}

# One line a group, its worst path split into parts
note [format "%-8s %5s %-78s %5s %6s %6s %6s %6s %6s %6s" slack count "group (start -> end)" depth launch start logic buffer wire capture]
set rows {}
dict for {key path_ends} $groups {
  set worst [lindex $path_ends 0]
  foreach path_end $path_ends {
    if {[$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  lappend rows [list [$worst slack] $key [llength $path_ends] $worst]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack key count worst
  lassign [path_parts $worst] launch capture start_delay logic depth repeaters wire
  note [format "%8.3f %5d %-78s %5d %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f" [expr {$slack * $ns}] $count $key $depth \
    [expr {$launch * $ns}] [expr {$start_delay * $ns}] [expr {$logic * $ns}] [expr {$repeaters * $ns}] \
    [expr {$wire * $ns}] [expr {$capture * $ns}]]
  note [format "         worst: %s -> %s" [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Sequencer port paths against the clock pin
if {[llength [get_ports -quiet seq_*]]} {
  set period [get_property [get_clocks core_clk] period]
  note "sequencer port paths, slow corner, period [format %.3f $period] ns"
  foreach {label direction side} {input input -from output output -to} {
    set ports [get_ports -filter "direction == $direction" seq_*]
    set path_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 $side $ports]
    set worst [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends] 0]
    lassign [path_parts $worst] launch capture start_delay logic depth repeaters wire
    note [format "  %-6s worst %7.3f ns, %s -> %s: launch clock %.3f, clock to output %.3f, logic %.3f (%d cells), buffers %.3f, wire %.3f, capture clock %.3f" \
      $label [expr {[$worst slack] * $ns}] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
      [expr {$launch * $ns}] [expr {$start_delay * $ns}] [expr {$logic * $ns}] $depth [expr {$repeaters * $ns}] [expr {$wire * $ns}] [expr {$capture * $ns}]]
  }
}
close $report
