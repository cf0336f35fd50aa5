# deliberate test bug: swaps the lane's hold delay cells for plain buffers
# Every delay cell of the routed lane netlist becomes a buffer with the same pins, which takes out the
# hold margin that repair built into the lane's port and memory paths.

set netlist [lindex $argv 0]
set channel [open $netlist r]
set text [read $channel]
close $channel

# Swap the cells
set count [regsub -all -line {^(\s*)sg13g2_dlygate4sd[123]_1(\s)} $text {\1sg13g2_buf_1\2} text]
if {!$count} {
  puts stderr "no delay cells in $netlist"
  exit 1
}
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "fault: $count delay cells of $netlist swapped for buffers"
