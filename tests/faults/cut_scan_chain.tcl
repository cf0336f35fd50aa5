# deliberate test bug: cuts the first scan chain of the routed lane netlist
# Ties the scan data input of the first scan flop that has one to 0, so no pattern passes that flop.

set netlist [lindex $argv 0]
set channel [open $netlist r]
set text [read $channel]
close $channel

# Tie the first scan data input of a flop on a chain, past the spare flops, whose input is tied already
set cut 0
foreach {match name} [regexp -all -inline -indices {\n\s*sg13g2_s?df\S*\s+(\S+)\s*\(} $text] {
  set instance [string range $text {*}$name]
  if {[string match spare_* $instance]} {
    continue
  }
  set start [lindex $match 1]
  if {[regexp -indices -start $start {\.SCD\([^)]+\)} $text pin]} {
    set text [string replace $text {*}$pin {.SCD(1'b0)}]
    set cut 1
    puts "fault: scan data input of $instance cut"
  }
  break
}
if {!$cut} {
  puts stderr "no scan data input in $netlist"
  exit 1
}
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "fault: one scan data input of $netlist tied to 0"
