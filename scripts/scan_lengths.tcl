# Scan chain lengths from the stitch reports

lassign $argv level lane_log lane_netlist top_log top_netlist
set lanes 4

# Read the chain lines of one stitch report
proc chain_lengths {log} {
  set channel [open $log r]
  set lengths [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^scan chain ([0-9]+): [^,]+, ([0-9]+) flops} $line -> chain flops]} {
      dict set lengths $chain $flops
    }
  }
  close $channel
  if {![dict size $lengths]} {
    puts stderr "no scan chains in $log"
    exit 1
  }
  return $lengths
}

# Count the flip-flops of a netlist, spares apart: their clock is tied, and no chain takes them
set spare_flops 0
proc flop_count {netlist} {
  set channel [open $netlist r]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*sg13g2_s?df\S*\s+(\S+)} $line -> name]} {
      if {[string match spare_* $name]} {
        incr ::spare_flops
      } else {
        incr count
      }
    }
  }
  close $channel
  return $count
}

# Number the lane chains as the top's ports do, lane n taking ports 4n to 4n+3
set lane_lengths [chain_lengths $lane_log]
set lane_flops [flop_count $lane_netlist]
set plusargs {}
if {$level eq "stats_lane"} {
  dict for {chain flops} $lane_lengths {
    lappend plusargs +length$chain=$flops
  }
  set flops $lane_flops
} else {
  set per_lane [dict size $lane_lengths]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    dict for {chain flops} $lane_lengths {
      lappend plusargs +length[expr {$lane * $per_lane + $chain}]=$flops
    }
  }
  set top_lengths [chain_lengths $top_log]
  dict for {chain flops} $top_lengths {
    lappend plusargs +length$chain=$flops
  }
  set lane_spares $spare_flops
  set flops [expr {$lanes * $lane_flops + [flop_count $top_netlist]}]
  set spare_flops [expr {$spare_flops + ($lanes - 1) * $lane_spares}]
}

# Check that the chains hold every flip-flop of the netlists
set chained 0
foreach argument $plusargs {
  incr chained [lindex [split $argument =] 1]
}
puts stderr "scan shift: $level has $flops flip-flops, $chained of them on [llength $plusargs] chains"
puts stderr "scan shift: $spare_flops spare flip-flops of $level set aside"
if {$chained != $flops} {
  puts stderr "scan shift: [expr {$flops - $chained}] flip-flops of $level are on no chain"
  exit 1
}
puts [join $plusargs " "]
