# Concentrator clock and sequencer port report

source [file dirname [info script]]/../flow/lib/common.tcl
open_stage $::env(REPORT_STAGE) $timing_corners
stage_parasitics
set report [open $::env(REPORT_FILE) w]

# Print a line to the log and the report
proc note {line} {
  puts $line
  puts $::report $line
}

# Return min, mean and max of clock pin arrivals of one corner
proc arrivals {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e30} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {0 0 0 0}
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Sort register clock pins into groups
set port_names [lmap cell [get_cells [lmap inst [registers_matching $port_register_patterns] {$inst getName}]] {get_full_name $cell}]
set groups [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  set pin [get_pins -quiet $name/CLK]
  if {![llength $pin]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set clock [get_property [lindex $clocks 0] full_name]
  if {[lsearch -exact $port_names $name] >= 0} {
    set group [expr {[string match *cmd_capture* $name] ? "seq_cmd capture" : "seq_bin output"}]
  } else {
    set group "other $clock"
  }
  dict lappend groups $group $pin
}
set lane_pins [get_pins -quiet [lmap name $lanes {string cat $name /core_clk}]]
dict set groups "lane core_clk pins" $lane_pins
set buffer_pins [get_pins -of_objects [get_cells -filter "ref_name == $buffer_master" *] -filter "name =~ *_CLK"]
dict set groups "reorder buffer clock pins" $buffer_pins

# Insertion at both corners
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  dict for {group pins} $groups {
    lassign [arrivals $pins $property] count low mean high
    note [format "insertion %s %-26s %5d pins: min %.3f mean %.3f max %.3f ns" $corner $group $count $low $mean $high]
  }
}

# Worst sequencer port paths, setup at slow and hold at fast
foreach {check min_max corner} {setup max slow hold min fast} {
  set scene [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
  foreach {label direction} {seq_cmd -from seq_bin -to} {
    set ends [get_ports "$label*"]
    set paths [find_timing_paths $direction $ends -path_delay $min_max {*}$scene -group_path_count 100 -endpoint_path_count 1]
    set worst 1e9
    foreach path $paths {
      set worst [expr {min($worst, [$path slack] * 1e9)}]
    }
    note [format "port %s %s %s: worst slack %.3f ns over %d paths" $label $check $corner $worst [llength $paths]]
  }
}

# Paths from the early branch into the spine
foreach {check min_max corner} {setup max slow hold min fast} {
  set scene [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
  set pins [dict get $groups "seq_cmd capture"]
  set paths [find_timing_paths -from [get_cells -of_objects $pins] -path_delay $min_max {*}$scene -group_path_count 1000 \
    -endpoint_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  note [format "from seq_cmd capture %s %s: worst slack %.3f ns" $check $corner $worst]
  set pins [dict get $groups "seq_bin output"]
  set paths [find_timing_paths -to [get_cells -of_objects $pins] -path_delay $min_max {*}$scene -group_path_count 1000 \
    -endpoint_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  note [format "into seq_bin output %s %s: worst slack %.3f ns" $check $corner $worst]
}

# Worst sequencer output path in full
report_checks -to [get_ports seq_bin*] -path_delay max -format full_clock_expanded -digits 3 > $block_dir/$::env(REPORT_STAGE).seq_bin.rpt
close $report
