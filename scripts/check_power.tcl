# Power ratios of the idle and one-site runs against full load

lassign $argv report_dir log_dir
set idle_limit_pct 15.0
set one_site_limit_pct 40.0
set coverage_limit_pct 95.0
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# Read the group totals of a power report, in mW
proc power_groups {file} {
  set groups [dict create]
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
      dict set groups $group [expr {$watts * 1e3}]
    }
  }
  close $channel
  return $groups
}

# Read the outcome of a simulator run
proc bench_result {file} {
  set result "no result"
  set cycles 0
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^BENCH (PASS|FAIL)} $line]} {
      set result $line
    }
    regexp {^(?:ERROR )?cycle ([0-9]+)} $line -> cycles
    regexp {^FIGURE cycles ([0-9]+)} $line -> cycles
  }
  close $channel
  return [list $result $cycles]
}

# Standard-cell power of each workload
set cell_mw [dict create]
foreach workload {workload idle one_site} {
  set report $report_dir/$workload.rpt
  set log $log_dir/power_$workload.sim.log
  if {![file exists $report] || ![file exists $log]} {
    fail "$workload: no power report or run log"
    continue
  }
  lassign [bench_result $log] result cycles
  set groups [power_groups $report]
  if {![dict exists $groups Total]} {
    fail "$workload: no totals in $report"
    continue
  }
  set coverage 0.0
  set channel [open $report r]
  regexp {pins with simulated activity: ([0-9.]+)%} [read $channel] -> coverage
  close $channel
  if {$coverage < $coverage_limit_pct} {
    fail [format "%s: simulated activity on %.2f%% of the pins" $workload $coverage]
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  dict set cell_mw $workload $cells
  puts [format "power %-9s %8.3f mW standard cells (clock %.3f, sequential %.3f, combinational %.3f), memories %.3f mW, %d cycles, %.1f%% of pins simulated, %s" \
    $workload $cells [dict get $groups Clock] [dict get $groups Sequential] [dict get $groups Combinational] \
    [dict get $groups Macro] $cycles $coverage $result]
  if {$result ne "BENCH PASS"} {
    fail "$workload: the testbench did not pass on the netlists, so its activity does not stand"
  }
}

# Compare idle and one site with full load
foreach {workload limit} [list idle $idle_limit_pct one_site $one_site_limit_pct] {
  if {![dict exists $cell_mw workload] || ![dict exists $cell_mw $workload]} {
    continue
  }
  set share [expr {100.0 * [dict get $cell_mw $workload] / [dict get $cell_mw workload]}]
  puts [format "power %-9s %5.1f%% of full load, limit %.0f%%" $workload $share $limit]
  if {$share > $limit} {
    fail [format "%s power is %.1f%% of full load" $workload $share]
  }
}

if {$failures} {
  puts "power check: $failures failed"
  exit 1
}
puts "power check passed"
