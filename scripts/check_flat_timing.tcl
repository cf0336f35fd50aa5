# Flat timing summary

set failures 0
puts [format "%-6s %-5s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach report $argv {
  if {![file exists $report]} {
    puts "FAIL no flat timing report $report"
    incr failures
    continue
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  if {![regexp {mode (\S+), corner (\S+)\nsetup WNS (\S+) ns, TNS (\S+) ns\nhold WNS (\S+) ns, TNS (\S+) ns} $text \
      -> mode corner setup_wns setup_tns hold_wns hold_tns]} {
    puts "FAIL no slack in $report"
    incr failures
    continue
  }
  puts [format "%-6s %-5s %10.3f %10.3f %10.3f %10.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  if {[regexp {drivers without parasitics: ([0-9]+)} $text -> unannotated] && $unannotated > 0} {
    puts "note: $unannotated drivers without parasitics in $report"
  }
  foreach {check slack} [list setup $setup_wns hold $hold_wns] {
    if {$slack < 0} {
      puts "FAIL $check slack $slack ns in mode $mode at the $corner corner, paths in $report"
      incr failures
    }
  }
}

if {$failures} {
  puts "flat timing: $failures failed"
  exit 1
}
puts "flat timing passed"
