# deliberate test bug: holds the lane's root clock gate open
# Ties the enable of the root clock gate of the routed lane netlist high, so every lane's clock
# tree runs while the lane has no work.

set netlist [lindex $argv 0]
set channel [open $netlist r]
set text [read $channel]
close $channel

# Tie the gate's enable
if {![regsub {(sg13g2_slgcp_1 \\u_root_gate\.u_cell\s+\(\.GATE\()[^)]+\)} $text {\11'b1)} text]} {
  puts stderr "no root clock gate in $netlist"
  exit 1
}
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "fault: root clock gate of $netlist held open"
