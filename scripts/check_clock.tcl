# Clock insertion and skew of both levels against the plan's budgets at the slow corner
#
#   tclsh scripts/check_clock.tcl LANE_CLOCK_REPORT TOP_PORT_REPORT
#
# The lane's report is the flow's tree report of its final stage (mean insertion over every register
# clock pin); the top's is its clock and sequencer port report, whose registers of each clock outside
# the early branch give the mean. Budgets: 0.8 ns of insertion inside a lane and 1.4 ns mean
# insertion at the top's registers. Skew is the spread of arrivals at the registers, reported with
# each level; the plan sets it no bound of its own.

lassign $argv lane_report top_report
set lane_budget 0.8
set top_budget 1.4
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc read_lines {file} {
  if {![file exists $file]} {
    fail "clock: no report $file"
    return {}
  }
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# Lane: '<stage> slow insertion: min A mean B max C ns, spread D ns, N of M clock pins'
set found 0
foreach line [read_lines $lane_report] {
  if {[regexp {^\S+ (slow|fast) insertion: min ([0-9.]+) mean ([0-9.]+) max ([0-9.]+) ns, spread ([0-9.]+) ns, ([0-9]+) of ([0-9]+) clock pins} \
      $line -> corner low mean high spread counted pins]} {
    puts [format "clock stats_lane %s: mean insertion %.3f ns (min %.3f, max %.3f), skew %.3f ns over %d of %d clock pins" \
      $corner $mean $low $high $spread $counted $pins]
    if {$corner eq "slow"} {
      incr found
      if {$mean > $lane_budget} {
        fail [format "stats_lane mean insertion %.3f ns at the slow corner, budget %.1f ns" $mean $lane_budget]
      }
    }
  }
}
if {!$found} {
  fail "clock: no slow-corner insertion line in $lane_report"
}

# Top: 'insertion slow other core_clk N pins: min A mean B max C ns'
set found 0
foreach line [read_lines $top_report] {
  if {[regexp {^insertion (slow|fast) (.+?)\s+([0-9]+) pins: min ([0-9.]+) mean ([0-9.]+) max ([0-9.]+) ns} \
      $line -> corner group pins low mean high]} {
    puts [format "clock concentrator %s %-27s mean insertion %.3f ns (min %.3f, max %.3f), skew %.3f ns over %d pins" \
      $corner $group $mean $low $high [expr {$high - $low}] $pins]
    if {$corner eq "slow" && [regexp {^other (\S+)$} $group -> clock]} {
      incr found
      if {$mean > $top_budget} {
        fail [format "concentrator mean insertion %.3f ns at the %s registers at the slow corner, budget %.1f ns" \
          $mean $clock $top_budget]
      }
    }
  }
}
if {!$found} {
  fail "clock: no slow-corner register line in $top_report"
}

if {$failures} {
  puts "clock check: $failures failed"
  exit 1
}
puts "clock check passed"
