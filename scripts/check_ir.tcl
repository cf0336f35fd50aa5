# IR drop of both levels at 1.25 times full-load power, from each level's sign-off report
#
#   tclsh scripts/check_ir.tcl LANE_REPORT.json TOP_REPORT.json
#
# Static drop scales with current, so each level's drop at its sign-off power is scaled by 1.25 and
# the two levels add up rail by rail, the lane's drop beneath the top's.

package require json

lassign $argv lane_report top_report
set ir_scale 1.25
set ir_limit_pct 2.0
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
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
    puts [format "ir %-12s %-4s %.3f%% at the workload's power, %.3f%% at %.2f times" $level $rail $drop \
      [expr {$ir_scale * $drop}] $ir_scale]
  }
}
dict for {rail total} $rails {
  puts [format "ir both levels %-4s %.3f%% at %.2f times full-load power, limit %.1f%%" $rail $total $ir_scale $ir_limit_pct]
  if {$total > $ir_limit_pct} {
    fail [format "ir drop of both levels on %s is %.3f%%" $rail $total]
  }
}

if {$failures} {
  puts "ir check: $failures failed"
  exit 1
}
puts "ir check passed"
