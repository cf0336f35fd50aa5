# deliberate test bug: takes the reset off the lane's event queue count
# Ties the reset pins of the count flops of the routed lane netlist high, so the count, and pix_ready
# behind it, keep their unknown start.

set netlist [lindex $argv 0]
set channel [open $netlist r]
set lines [split [read $channel] \n]
close $channel

# Tie RESET_B of each count flop, whose pins follow its name over several lines
set inside 0
set changed 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*sg13g2_s?df\S*\s+\\u_queue\.count\[} $line]} {
    set inside 1
  }
  if {$inside && [regsub {\.RESET_B\([^)]+\)} $line {.RESET_B(1'b1)} line]} {
    incr changed
  }
  if {[string match *\;* $line]} {
    set inside 0
  }
  lappend edited $line
}
if {!$changed} {
  puts stderr "no event queue count flops in $netlist"
  exit 1
}
set channel [open $netlist w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "fault: $changed queue count flops of $netlist left without reset"
