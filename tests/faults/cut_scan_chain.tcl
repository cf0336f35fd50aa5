# deliberate test bug: cuts the first scan chain of the routed lane netlist
# Ties the scan data input of the first scan flop that has one to 0, so no pattern passes that flop.

set netlist [lindex $argv 0]
set channel [open $netlist r]
set text [read $channel]
close $channel

# Tie the first scan data input
if {![regsub {\.SCD\([^)]+\)} $text {.SCD(1'b0)} text]} {
  puts stderr "no scan data input in $netlist"
  exit 1
}
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "fault: one scan data input of $netlist tied to 0"
