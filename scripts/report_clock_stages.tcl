# Clock tree stages of the top

source [file dirname [info script]]/../flow/lib/common.tcl
open_stage $::env(REPORT_STAGE) slow
stage_parasitics
set block [ord::get_db_block]
set clock_name $::env(REPORT_CLOCK)
set report [open $::env(REPORT_FILE) w]

proc note {line} {
  puts $line
  puts $::report $line
}

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e30} {
    return -1
  }
  return $value
}

# Return the clock input pin of a tree cell, buffer or gate
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Return the cells from the clock port down to a sink pin
proc stages_to {sink} {
  set block [ord::get_db_block]
  set cells {}
  set pin $sink
  while {$pin ne ""} {
    set driver [[[$block findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cells [linsert $cells 0 $inst]
    set pin [clock_input $inst]
  }
  return $cells
}

# Print one stage a line: cell, place, arrival at its input and output, and the net it drives
proc walk {sink} {
  set block [ord::get_db_block]
  foreach inst [stages_to $sink] {
    set output [lsearch -inline -all -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
    set net [[lindex $output 0] getNet]
    set box [$net getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
    lassign [$inst getLocation] x y
    note [format "  %-44s %-15s at %5.0f %5.0f  in %.3f out %.3f ns, %2d loads over %4.0f um" \
      [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [arrival [clock_input $inst]] [arrival "[$inst getName]/[[[lindex $output 0] getMTerm] getName]"] \
      [expr {[$net getITermCount] - 1}] $span]
  }
  note [format "  %-44s %-15s arrival %.3f ns" $sink sink [arrival $sink]]
}

# Group the clock's register pins by the tap they hang on, their depth and the gates on the way
set sinks {}
set groups [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]/CLK
  if {![llength [get_pins -quiet $name]]} {
    continue
  }
  set clocks [get_property [get_pins $name] clocks]
  if {![llength $clocks] || [get_property [lindex $clocks 0] full_name] ne $clock_name} {
    continue
  }
  set value [arrival $name]
  if {$value < 0} {
    continue
  }
  set cells [stages_to $name]
  set gates [llength [lsearch -all [lmap inst $cells {[$inst getMaster] getName}] *slgcp*]]
  set tap [lindex [lmap inst $cells {expr {[string match u_clock_* [$inst getName]] ? [$inst getName] : [continue]}}] end]
  set key [format "%-22s %2d stages, %d gates" [expr {$tap eq "" ? "root" : $tap}] [llength $cells] $gates]
  dict lappend groups $key $value
  lappend sinks [list $name $value]
}
set sinks [lsort -real -index 1 $sinks]
set values [lmap sink $sinks {lindex $sink 1}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
note [format "%s at the slow corner: %d register clock pins, mean %.3f ns, min %.3f, max %.3f" $clock_name \
  [llength $values] $mean [lindex $values 0] [lindex $values end]]
foreach key [lsort [dict keys $groups]] {
  set group [dict get $groups $key]
  note [format "  %s: %5d pins, mean %.3f ns, min %.3f, max %.3f" $key [llength $group] \
    [expr {[tcl::mathop::+ {*}$group] / [llength $group]}] [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group]]
}

# Walk to the earliest, a mean and the latest sink
set middle [lindex $sinks 0]
foreach sink $sinks {
  if {abs([lindex $sink 1] - $mean) < abs([lindex $middle 1] - $mean)} {
    set middle $sink
  }
}
foreach {label sink} [list earliest [lindex $sinks 0] mean $middle latest [lindex $sinks end]] {
  note "$label sink:"
  walk [lindex $sink 0]
}
close $report
