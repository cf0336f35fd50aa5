# Clock insertion and skew check

# Stage budgets at the slow corner
# clock port input
set port_stage 0.06
# sg13g2_buf_16 trunk buffer across up to 2.6 mm of upper metal
set trunk_stage 0.30
# tree buffer driving up to eight loads in its cluster
set tree_stage 0.23
# sg13g2_slgcp_1 clock gate
set gate_stage 0.30

# Tree budgets, each the stage sum of the longest planned branch, on the mean insertion at the slow corner
# lane from its clock pin: port, root gate, three buffer levels, leaf gate, split buffer
set lane_budget [expr {$port_stage + $gate_stage + 3 * $tree_stage + $gate_stage + $tree_stage}]
# lane clock pins on the top: port, entry, spine and lane tap trunk buffers
set lane_pin_budget [expr {$port_stage + 3 * $trunk_stage}]
# top core_clk registers off the early branch: port, entry, spine and region tap, site root gate, its
# buffer, two buffer levels, leaf gate, split buffer
set core_budget [expr {$lane_pin_budget + $gate_stage + $tree_stage + 2 * $tree_stage + $gate_stage + $tree_stage}]
# top rx_clk registers: port, root buffer, receive gate, its buffer, two buffer levels, register group buffer
set receive_budget [expr {$port_stage + $tree_stage + $gate_stage + $tree_stage + 2 * $tree_stage + $tree_stage}]
# sequencer early branch: 7.518 - 4.9 - 0.226 = 2.392 ns less the 1.58 ns output path of run 16
set sequencer_budget 0.80
# sequencer output registers, from the func150 budget: 6.667 - 4.333 - 0.200 = 2.134 ns less 0.42 ns
# of clock-to-output and 0.17 ns in the port buffer, with no hold cell on the data path
set sequencer_output_budget 1.55

set top_budgets [dict create \
  "lane core_clk pins" $lane_pin_budget \
  "other core_clk" $core_budget \
  "other rx_clk" $receive_budget \
  "seq_cmd capture" $sequencer_budget \
  "seq_bin output" $sequencer_output_budget]

set failures 0

proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

# Return the lines of a report, or fail on a missing one
proc read_lines {file what} {
  if {![file isfile $file]} {
    fail "no $what $file"
    return {}
  }
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# Return the figures that a pattern takes from a line, or fail on any that is not a number
proc figures {line pattern file} {
  set values [lrange [regexp -inline $pattern $line] 1 end]
  if {![llength $values]} {
    fail "unparsed line in $file: $line"
    return {}
  }
  foreach value $values {
    if {![regexp {^-?[0-9]+(\.[0-9]+)?$} $value]} {
      fail "unparsed figure '$value' in $file: $line"
      return {}
    }
  }
  return $values
}

# Print one insertion figure and judge it against its budget, if it has one
proc insertion {label corner count low mean high pins budget} {
  set detail [format "(min %.3f, max %.3f, %s)" $low $high $pins]
  if {$corner ne "slow" || $budget eq ""} {
    puts [format "      %-38s %s mean %.3f ns, not judged %s" $label $corner $mean $detail]
  } elseif {$count == 0} {
    fail [format "%-38s %s no clock pins" $label $corner]
  } elseif {$mean > $budget} {
    fail [format "%-38s %s mean %.3f ns over the budget of %.2f ns %s" $label $corner $mean $budget $detail]
  } else {
    puts [format "pass  %-38s %s mean %.3f ns, budget %.2f ns %s" $label $corner $mean $budget $detail]
  }
}

if {[llength $argv] < 3 || [llength $argv] > 4} {
  fail "clock: arguments LANE_TREE_REPORT TOP_PORT_REPORT FLAT_CLOCK_SLOW \[FLAT_CLOCK_FAST\]"
  exit 1
}
lassign $argv lane_report top_report flat_slow_report flat_fast_report

# Lane tree from its clock pin
puts "clock: lane tree from $lane_report"
set found 0
foreach line [read_lines $lane_report "lane tree report"] {
  if {![regexp {^\S+ (slow|fast) insertion: } $line -> corner]} {
    continue
  }
  set values [figures $line {min (\S+) mean (\S+) max (\S+) ns, spread \S+ ns, (\S+) of (\S+) clock pins$} $lane_report]
  if {![llength $values]} {
    continue
  }
  lassign $values low mean high counted pins
  if {$corner eq "slow"} {
    incr found
  }
  insertion "stats_lane tree" $corner $counted $low $mean $high "$counted of $pins clock pins" $lane_budget
}
if {!$found} {
  fail "no slow insertion line in $lane_report"
}

# Top tree at its registers and the lane clock pins
puts "clock: top tree from $top_report"
set found [dict create]
foreach line [read_lines $top_report "top port report"] {
  if {![regexp {^insertion (slow|fast) (.+?)\s+\S+ pins:} $line -> corner group]} {
    continue
  }
  set values [figures $line {(\S+) pins: min (\S+) mean (\S+) max (\S+) ns$} $top_report]
  if {![llength $values]} {
    continue
  }
  lassign $values count low mean high
  set budget [expr {[dict exists $top_budgets $group] ? [dict get $top_budgets $group] : ""}]
  if {$corner eq "slow"} {
    dict set found $group 1
  }
  insertion "concentrator $group" $corner $count $low $mean $high "$count pins" $budget
}
foreach group [dict keys $top_budgets] {
  if {![dict exists $found $group]} {
    fail "no slow insertion line of $group in $top_report"
  }
}

# Flat arrivals and skew across the lane ports
set groups {{top launch} {lane ports} {lane launch} {top capture}}
set skews {{lane ports minus top launch} {top capture minus lane launch}}
set flat_reports [list slow $flat_slow_report]
if {$flat_fast_report ne ""} {
  lappend flat_reports fast $flat_fast_report
}
foreach {corner file} $flat_reports {
  puts "clock: flat arrivals at $corner from $file"
  set lines [read_lines $file "flat clock report"]
  if {![llength $lines]} {
    continue
  }
  if {![regexp -line "^flat clock, mode \\S+, corner $corner," [join $lines "\n"]]} {
    fail "no $corner corner header in $file"
    continue
  }
  set lanes [lsearch -inline -regexp $lines {^lanes \S}]
  if {$lanes eq ""} {
    fail "no lane list in $file"
    continue
  }

  # Sort the lines by scope and group
  set entries [dict create]
  foreach line $lines {
    if {[regexp "^arrival \\S+ (\\S+)\\s+([join $groups |]) " $line -> scope group]
        || [regexp "^skew \\S+ (\\S+) ([join $skews |]):" $line -> scope group]} {
      dict set entries $scope $group $line
    }
  }

  puts [format "      %-8s %-12s %6s %7s %7s %7s" scope group pins min mean max]
  foreach scope [concat [lrange $lanes 1 end] all] {
    foreach group $groups {
      if {![dict exists $entries $scope $group]} {
        fail "no $group line of $scope in $file"
        continue
      }
      set line [dict get $entries $scope $group]
      set values [figures $line {(\S+) pins: min (\S+) mean (\S+) max (\S+) ns$} $file]
      if {[llength $values]} {
        puts [format "      %-8s %-12s %6d %7.3f %7.3f %7.3f" $scope $group {*}$values]
      }
    }
  }
  foreach scope [concat [lrange $lanes 1 end] all] {
    foreach skew $skews {
      if {![dict exists $entries $scope $skew]} {
        fail "no skew line '$skew' of $scope in $file"
        continue
      }
      set values [figures [dict get $entries $scope $skew] {: (\S+) ns$} $file]
      if {[llength $values]} {
        puts [format "      skew %s %-8s %-30s %7.3f ns" $corner $scope $skew {*}$values]
      }
    }
  }
}

if {$failures} {
  puts "clock check: $failures failed"
  exit 1
}
puts "clock check passed"
