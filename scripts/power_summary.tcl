# Summary of the hand-off power and IR drop reports

lassign $argv report_dir check_power_log check_ir_log summary_file
set workloads {workload idle one_site}
set levels {u_lane0 u_lane1 u_lane2 u_lane3 top}
set columns {sequential combinational clock "standard cells" macros total}
set ratio_limits {idle 15.0 one_site 40.0}
set drop_limits {lane 0.6 top 1.0}
set drop_scale 1.25
set drop_sum_limit 2.0
set rows {}
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# Read a file's lines, or fail if it is missing
proc file_lines {file} {
  if {![file exists $file]} {
    fail "$file is missing"
    return {}
  }
  set channel [open $file r]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# Add a row, and fail if the value is over its limit: $note is estimate or empty
proc add_row {figure level workload value unit limit note} {
  lappend ::rows [list $figure $level $workload $value $unit $limit $note]
  if {$limit ne "-" && $value > $limit} {
    fail "$figure of $level in $workload is $value $unit, over the limit of $limit $unit"
  }
}

# True if two figures in mW agree within 0.1%
# The reports round to 0.1 uW, so figures near zero need only agree within 1 uW.
proc agree {first second} {
  return [expr {abs($first - $second) <= max(1e-3 * abs($second), 1e-3)}]
}

# Power by level and kind
set cells [dict create]
foreach workload $workloads {
  set power [dict create]
  foreach line [file_lines $report_dir/power_$workload.rpt] {
    if {[regexp {^(u_lane[0-3]|top|block|report_power|check-power)((?:\s+[0-9.eE+-]+){6})\s*$} $line -> row values]} {
      dict set power $row $values
    }
  }
  set absent [lmap row [concat $levels block report_power check-power] {
    expr {[dict exists $power $row] ? [continue] : $row}
  }]
  if {[llength $absent]} {
    fail "power_$workload.rpt: no row of [join $absent {, }]"
    continue
  }

  # Check that the levels add up to the block, and the block to both group reports
  foreach column $columns index {0 1 2 3 4 5} {
    set sum [tcl::mathop::+ {*}[lmap level $levels {lindex [dict get $power $level] $index}]]
    set block [lindex [dict get $power block] $index]
    foreach {name value} [list "the levels" $sum report_power [lindex [dict get $power report_power] $index] \
        check-power [lindex [dict get $power check-power] $index]] {
      if {![agree $value $block]} {
        fail [format "%s %s: %s give %.4f mW against %.4f mW of the block" $workload $column $name $value $block]
      }
    }
  }
  foreach level [concat $levels block] {
    foreach column $columns value [dict get $power $level] {
      add_row "power, $column" $level $workload [format %.4f $value] mW - \
        [expr {$column in {macros total} ? "estimate" : ""}]
    }
  }
  dict set cells $workload [lindex [dict get $power block] 3]
}

# Idle and one-site standard-cell power against full load, and the power check's own ratios
# The power check also fails on a testbench run that did not pass, whose activity does not stand.
set checked [dict create]
set check_passed 0
foreach line [file_lines $check_power_log] {
  if {[regexp {^power (idle|one_site)\s+([0-9.]+)% of full load} $line -> workload share]} {
    dict set checked $workload $share
  }
  if {$line eq "power check passed"} {
    set check_passed 1
  }
}
if {!$check_passed} {
  fail "$check_power_log: the power check did not pass"
}
dict for {workload limit} $ratio_limits {
  if {![dict exists $cells $workload] || ![dict exists $cells workload]} {
    continue
  }
  set share [expr {100.0 * [dict get $cells $workload] / [dict get $cells workload]}]
  add_row "standard cells against full load" block $workload [format %.2f $share] % $limit ""
  if {![dict exists $checked $workload]} {
    fail "$check_power_log gives no $workload ratio"
  } elseif {[format %.1f $share] ne [format %.1f [dict get $checked $workload]]} {
    fail [format "%s ratio %.2f%% against %s%% of the power check" $workload $share [dict get $checked $workload]]
  }
}

# IR drop per level and rail
set drops [dict create]
foreach workload $workloads {
  foreach level {lane top} {
    set file $report_dir/ir_${workload}_$level.rpt
    set busiest unknown
    foreach line [file_lines $file] {
      regexp {busiest lane (u_lane[0-3])} $line -> busiest
      if {[regexp "^drop $workload $level (VDD|VSS) (\[0-9.\]+) %" $line -> rail drop]} {
        dict set drops $workload $level $rail $drop
      }
    }
    foreach rail {VDD VSS} {
      if {![dict exists $drops $workload $level $rail]} {
        fail "$file gives no $rail drop"
        continue
      }
      set name [expr {$level eq "lane" ? "stats_lane ($busiest)" : "concentrator"}]
      add_row "IR drop $rail" $name $workload [dict get $drops $workload $level $rail] % \
        [dict get $drop_limits $level] estimate
    }
  }
}

# Both levels at 1.25 times full-load power, and the same sum of sign-off's figures
foreach rail {VDD VSS} {
  if {[dict exists $drops workload lane $rail] && [dict exists $drops workload top $rail]} {
    set sum [expr {$drop_scale * ([dict get $drops workload lane $rail] + [dict get $drops workload top $rail])}]
    add_row "IR drop $rail, both levels at $drop_scale times" block workload [format %.4f $sum] % $drop_sum_limit estimate
  }
}
set signoff_sums [dict create]
foreach line [file_lines $check_ir_log] {
  if {[regexp {^ir both levels (VDD|VSS)\s+([0-9.]+)%} $line -> rail sum]} {
    dict set signoff_sums $rail $sum
  }
}
foreach rail {VDD VSS} {
  if {![dict exists $signoff_sums $rail]} {
    fail "$check_ir_log gives no $rail sum of sign-off's figures"
    continue
  }
  add_row "IR drop $rail, both levels at $drop_scale times, sign-off's figures" block sign-off \
    [dict get $signoff_sums $rail] % $drop_sum_limit estimate
}

# Write the table
set channel [open $summary_file w]
set format "%-62s  %-22s  %-9s %10s %-3s %6s  %s"
puts $channel [string trimright [format $format figure level workload value unit limit note]]
foreach row $rows {
  puts $channel [string trimright [format $format {*}$row]]
}
close $channel
puts "power summary: [llength $rows] figures written to $summary_file"

if {$failures} {
  puts "power summary: $failures failed"
  exit 1
}
puts "power summary passed"
