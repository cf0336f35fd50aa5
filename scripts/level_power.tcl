# Power of one workload by level and kind

# Annotate the workload and write the group report as check-power does
source [file dirname [info script]]/workload_power.tcl
set level_report $::env(LEVEL_REPORT)
set cell_file $::env(LEVEL_CELLS)
set kinds {sequential combinational clock macro}
set levels {u_lane0 u_lane1 u_lane2 u_lane3 top}

# Group each leaf cell as report_power does: memories, then cells that drive only clock pins, then
# cells with state
proc cell_kind {instance} {
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    return macro
  }
  set clock 1
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && ![sta::is_clock $pin]} {
      set clock 0
    }
  }
  $pins finish
  if {$clock} {
    return clock
  }
  if {[get_property $instance is_sequential]} {
    return sequential
  }
  return combinational
}

# Sum the cells by level and kind
foreach level $levels {
  foreach kind $kinds {
    dict set watts $level $kind 0.0
  }
  dict set cells $level {}
}
set scene [sta::cmd_scene]
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  set name [string map {\\ {}} [get_full_name $instance]]
  set level top
  if {[regexp {^(u_lane[0-3])/(.*)$} $name -> lane local]} {
    set level $lane
    set name $local
  }
  set kind [cell_kind $instance]
  set power [lindex [sta::instance_power $instance $scene] 3]
  dict set watts $level $kind [expr {[dict get $watts $level $kind] + $power}]
  dict lappend cells $level "$name $power"
}
$leaves finish

# Read the group totals of a report_power report
proc report_groups {file} {
  set groups [dict create]
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
      dict set groups [string tolower $group] $total
    }
  }
  close $channel
  if {[dict size $groups] != 5} {
    error "$file holds [dict size $groups] of the five power groups"
  }
  return $groups
}
set groups [report_groups $::env(POWER_REPORT)]
set check_groups [report_groups $::env(CHECK_POWER_REPORT)]

# Compare each kind and the whole with the report's groups, within 0.1% or 1 nW
set failures 0
set block [dict create total 0.0]
foreach kind $kinds {
  set sum 0.0
  foreach level $levels {
    set sum [expr {$sum + [dict get $watts $level $kind]}]
  }
  dict set block $kind $sum
  dict set block total [expr {[dict get $block total] + $sum}]
}
foreach group [concat $kinds total] {
  set reported [dict get $groups $group]
  if {abs([dict get $block $group] - $reported) > max(1e-3 * $reported, 1e-9)} {
    puts [format "FAIL %s: %s adds up to %.6g W against %.6g W in the report" $workload $group \
      [dict get $block $group] $reported]
    incr failures
  }
}

# Find the busiest lane
set busiest u_lane0
foreach level $levels {
  dict set watts $level total [tcl::mathop::+ {*}[dict values [dict get $watts $level]]]
  if {$level ne "top" && [dict get $watts $level total] > [dict get $watts $busiest total]} {
    set busiest $level
  }
}

# Write the level report in mW
set report [open $level_report w]
puts $report "power $workload, typical corner, mW (top: the top level's own cells, without the lanes)"
puts $report [format "%-14s %12s %14s %10s %14s %10s %10s" level sequential combinational clock "standard cells" macros total]
proc report_row {channel name row} {
  set cells [expr {[dict get $row sequential] + [dict get $row combinational] + [dict get $row clock]}]
  puts $channel [format "%-14s %12.4f %14.4f %10.4f %14.4f %10.4f %10.4f" $name \
    [expr {1e3 * [dict get $row sequential]}] [expr {1e3 * [dict get $row combinational]}] \
    [expr {1e3 * [dict get $row clock]}] [expr {1e3 * $cells}] [expr {1e3 * [dict get $row macro]}] \
    [expr {1e3 * [dict get $row total]}]]
}
foreach level $levels {
  report_row $report $level [dict get $watts $level]
}
report_row $report block $block
report_row $report report_power $groups
report_row $report check-power $check_groups
puts $report [format "cells: %s" [join [lmap level $levels {format "%s %d" $level [llength [dict get $cells $level]]}] ", "]]
puts $report "busiest lane: $busiest"
puts $report "estimate: macros, from the memories' typical Liberty, which gives scalar energies per access and pin\
  toggle and one leakage figure a memory"
close $report

# Write the cell powers in watts that the grid analysis takes: the busiest lane's and the top's own
set channel [open $cell_file w]
puts $channel "busiest $busiest"
foreach level $levels {
  puts $channel [format "level %s %.9e" $level [dict get $watts $level total]]
}
foreach level [list $busiest top] {
  foreach cell [dict get $cells $level] {
    puts $channel "$level $cell"
  }
}
close $channel

puts "power: $workload by level written to $level_report, busiest lane $busiest"
if {$failures} {
  exit 1
}
