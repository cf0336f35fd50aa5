# Flat timing of the handed-off views against the flow's views and sign-off

lassign $argv report_file handoff_dir flow_dir lane_json top_json
set report [open $report_file w]
set failures {}

# Return the internal setup and hold WNS of one flat report, or nothing
proc flat_slack {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\nsetup WNS (\S+) ns, TNS \S+ ns\nhold WNS (\S+) ns} $text -> setup hold]} {
    return {}
  }
  return [list $setup $hold]
}

# Return one slack figure of a sign-off report, or nothing
proc signoff_slack {file key} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "\"${key}\": (\[-0-9.e]+)" $text -> value]} {
    return {}
  }
  return $value
}

puts $report [format "%-6s %-5s %-6s %9s %9s %7s %9s %9s" mode corner check handoff flow diff lane top]
foreach mode {func func150 shift} {
  foreach {corner check corner_name} {slow setup slow_1p08V_125C fast hold fast_1p32V_m40C} {
    set handoff [flat_slack $handoff_dir/flat_${mode}_$corner.rpt]
    set flow [flat_slack $flow_dir/flat_${mode}_$corner.rpt]
    set key ${check}_slack_${mode}_${corner_name}_ns
    set lane [signoff_slack $lane_json $key]
    set top [signoff_slack $top_json $key]
    if {![llength $handoff] || ![llength $flow] || $lane eq "" || $top eq ""} {
      lappend failures "$mode $corner: a report is missing or has no slack"
      puts $report "$mode $corner: handoff {$handoff} flow {$flow} lane {$lane} top {$top}"
      continue
    }
    set index [expr {$check eq "setup" ? 0 : 1}]
    set slack [lindex $handoff $index]
    set difference [expr {$slack - [lindex $flow $index]}]
    puts $report [format "%-6s %-5s %-6s %9.3f %9.3f %+7.3f %9.3f %9.3f" $mode $corner $check $slack \
      [lindex $flow $index] $difference $lane $top]
    if {$slack < 0} {
      lappend failures "$mode $check $slack ns"
    }
    if {abs($difference) > 0.001} {
      lappend failures "$mode $check differs from the flow's views by $difference ns"
    }
    lappend figures "$mode $check [format %.3f $slack]"
  }
}
puts $report "lane and top are each level's sign-off slack; flat figures are internal paths, the ports are left to sign-off"

if {[llength $failures]} {
  puts $report "FAIL: [join $failures {; }]"
} else {
  puts $report "PASS: flat [join $figures {, }] ns, equal to the flow's views"
}
close $report
