# Hand-off check summary

# A check passes only where each of its reports ends in a PASS verdict
set summary [open [lindex $argv 0] w]
set failed 0
foreach {check reports} [lrange $argv 1 end] {
  set verdict PASS
  set figures {}
  foreach file [split $reports ,] {
    set line "FAIL: no report [file tail $file]"
    if {[file exists $file]} {
      set channel [open $file]
      set line "FAIL: no verdict in [file tail $file]"
      foreach text [split [read $channel] "\n"] {
        if {[regexp {^(PASS|FAIL): } $text]} {
          set line $text
        }
      }
      close $channel
    }
    regexp {^(PASS|FAIL): (.*)$} $line -> result figure
    if {$result ne "PASS"} {
      set verdict FAIL
    }
    lappend figures $figure
  }
  set line [format "%-4s %-10s %s" $verdict $check [join $figures {; }]]
  puts $summary $line
  puts $line
  if {$verdict ne "PASS"} {
    incr failed
  }
}
close $summary
if {$failed} {
  puts "handoff checks: $failed failed"
  exit 1
}
puts "handoff checks passed"
