# IR drop of both levels at 1.25 times full-load power, from each level's sign-off report
#
#   tclsh scripts/check_ir.tcl LANE_REPORT.json TOP_REPORT.json [POWER_133.rpt POWER_150.rpt]
#
# Static drop scales with current, so each level's drop at its sign-off power is scaled by 1.25 and
# the two levels add up rail by rail, the lane's drop beneath the top's. Given the full-load power
# reports of both grades, the drops scale further by the block's total power at 150 MHz over that
# at 133 MHz, for the 150 MHz grade.

package require json

lassign $argv lane_report top_report power_133 power_150
set ir_scale 1.25
set ir_limit_pct 2.0
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# Total power of a power report, in W
proc report_total {file} {
  if {![file exists $file]} {
    return -code error "no power report $file"
  }
  set channel [open $file r]
  set total {}
  while {[gets $channel line] >= 0} {
    regexp {^Total\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $line -> total
  }
  close $channel
  if {$total eq "" || $total <= 0} {
    return -code error "$file gives no total power"
  }
  return $total
}

if {[llength $argv] == 4} {
  if {[catch {expr {[report_total $power_150] / [report_total $power_133]}} grade]} {
    fail "ir: $grade"
    set grade 1.0
  }
  puts [format "ir grade scale %.4f, full-load power at 150 MHz over 133 MHz" $grade]
  set ir_scale [expr {$ir_scale * $grade}]
} elseif {[llength $argv] != 2} {
  fail "ir: give two sign-off reports, and optionally the two grades' power reports"
}

# Add each level's drop at 1.25 times its sign-off power, rail by rail, since static drop scales with
# current. A level whose report names no rails counts its worst figure on both.
set rails [dict create VDD 0.0 VSS 0.0]
foreach {level file} [list stats_lane $lane_report concentrator $top_report] {
  if {![file exists $file]} {
    fail "ir: no sign-off report $file for $level"
    continue
  }
  set channel [open $file r]
  if {[catch {json::json2dict [read $channel]} report]} {
    close $channel
    fail "ir: $file is not a readable report"
    continue
  }
  close $channel
  if {![dict exists $report figures ir_drop_pct]} {
    fail "ir: $file gives no ir_drop_pct for $level"
    continue
  }
  set worst [dict get $report figures ir_drop_pct]
  set drops [dict create VDD $worst VSS $worst]
  if {[dict exists $report checks ir items]} {
    foreach item [dict get $report checks ir items] {
      if {[regexp {^drop/(\S+)$} [dict get $item name] -> rail] && [regexp {^([0-9.eE+-]+) %} [dict get $item text] -> drop]} {
        dict set drops $rail $drop
      }
    }
  }
  dict for {rail drop} $drops {
    dict set rails $rail [expr {[dict get $rails $rail] + $ir_scale * $drop}]
    puts [format "ir %-12s %-4s %.3f%% at the workload's power, %.3f%% at %.3f times" $level $rail $drop \
      [expr {$ir_scale * $drop}] $ir_scale]
  }
}
dict for {rail total} $rails {
  puts [format "ir both levels %-4s %.3f%% at %.3f times full-load power, limit %.1f%%" $rail $total $ir_scale $ir_limit_pct]
  if {$total > $ir_limit_pct} {
    fail [format "ir drop of both levels on %s is %.3f%%" $rail $total]
  }
}

if {$failures} {
  puts "ir check: $failures failed"
  exit 1
}
puts "ir check passed"
