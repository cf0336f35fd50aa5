# Clock tree procedures

# Centre of a list of pins, ports or instances, in database units
proc centre_of {objects} {
  set x 0
  set y 0
  foreach object $objects {
    if {[string match *dbITerm* $object]} {
      lassign [$object getAvgXY] found x_pin y_pin
    } else {
      set box [$object getBBox]
      set x_pin [expr {([$box xMin] + [$box xMax]) / 2}]
      set y_pin [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr x $x_pin
    incr y $y_pin
  }
  set count [llength $objects]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Split pins into groups of at most size and at most span across, in database units, cutting each
# group across its longer side into parts that hold whole groups where they can
proc split_pins {pins size {span 0}} {
  if {[llength $pins] <= 1} {
    return [list $pins]
  }
  set keyed {}
  foreach pin $pins {
    lassign [centre_of [list $pin]] x y
    lappend keyed [list $x $y $pin]
  }
  set xs [lmap entry $keyed {lindex $entry 0}]
  set ys [lmap entry $keyed {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && ($span == 0 || $width + $height <= $span)} {
    return [list $pins]
  }
  set wide [expr {$width >= $height}]
  set sorted [lmap entry [lsort -integer -index [expr {$wide ? 0 : 1}] $keyed] {lindex $entry 2}]
  set count [llength $sorted]
  set half [expr {$count > $size ? $size * int(ceil($count / (2.0 * $size))) : $count / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size $span] [split_pins [lrange $sorted $half end] $size $span]]
}

# Put a new clock cell on a net at a point, driving the given pins from a new net
proc clock_cell {master name input_net loads x y} {
  set block_db [ord::get_db_block]
  set master_db [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block_db $master_db $name]
  set net [odb::dbNet_create $block_db ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation [expr {$x - [$master_db getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $inst
}

# Input pin of a clock cell
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Output net of a clock cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Loads of a net, without its driver
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Build a tree from a net to its loads: flops that no leaf gate clocks go in groups under a buffer
# of about a leaf gate's delay, so that they stand at the leaf gates' level, and from there each
# level clusters its sinks under a cell at their centre, up to one top cell
proc build_tree {prefix net} {
  set sinks {}
  set flops {}
  set span [expr {round($::clock_group_span * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set gate_span [expr {round($::clock_gate_span * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set spread 0
  foreach load [net_loads $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend flops $load
      continue
    }
    lappend sinks $load

    # Move each leaf gate to the centre of its registers, and give one whose registers lie far apart
    # a buffer for each near group of them
    if {[string match sg13g2_*lgcp* $master]} {
      set gated [[$inst findITerm GCLK] getNet]
      lassign [centre_of [net_loads $gated]] x y
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      set groups [split_pins [net_loads $gated] $::clock_cluster_size $gate_span]
      if {[llength $groups] > 1} {
        set index 0
        foreach group $groups {
          lassign [centre_of $group] x y
          clock_cell [register_cell $group] ${prefix}_spread_${spread}_$index $gated $group $x $y
          incr index
        }

        # Drive the spread buffers from a strong buffer beside the gate, whose weak output took
        # 0.6 ns on their wires at the slow corner
        lassign [centre_of [list $inst]] x y
        clock_cell $::clock_spread_driver ${prefix}_spread_${spread}_driver $gated [net_loads $gated] $x $y
        incr spread
      }
    }
  }
  set index 0
  foreach group [split_pins $flops $::clock_cluster_size $span] {
    lassign [centre_of $group] x y
    lappend sinks [input_of [clock_cell $::clock_flop_buffer ${prefix}_flops_$index $net $group $x $y]]
    incr index
  }
  set counts [list [llength $sinks]]
  set level 0
  set loads $sinks
  while {[llength $loads] > 1} {
    set drivers {}
    set index 0
    foreach group [split_pins $loads $::clock_cluster_size] {
      lassign [centre_of $group] x y
      lappend drivers [input_of [clock_cell [level_cell $group] ${prefix}_level${level}_$index $net $group $x $y]]
      incr index
    }
    lappend counts [llength $drivers]
    set loads $drivers
    incr level
  }
  puts "lane clock: $prefix tree of [join $counts { > }] cells from sinks to top, $spread leaf gates split"
  return [[lindex $loads 0] getInst]
}

# Mean late arrival at a list of clock pins, in ns
proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e30} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}]
}

# Register clock pins below a net, through the tree's cells and the leaf gates
proc register_pins {net} {
  set pins {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend pins [get_pins [$inst getName]/[[$load getMTerm] getName]]
    } elseif {![$inst isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend pins {*}[register_pins [$iterm getNet]]
        }
      }
    }
  }
  return $pins
}

# Put a buffer between each leaf gate and its registers where the gate's edge at them is slower
# than the limit, in ns at the loaded corner. A leaf gate drives up to eight registers, and their
# spread decides whether its edge stays sharp. One buffer takes all of them, which costs less power
# than splitting them between two.
proc split_slow_gates {limit} {
  set split 0
  foreach gate [instances_of sg13g2_slgcp_1] {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads [lmap load [net_loads $gated] {
      expr {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]] ? $load : [continue]}
    }]
    if {[$gate getName] eq $::root_gate || [llength $loads] < 2} {
      continue
    }
    set worst 0.0
    foreach load $loads {
      set worst [expr {max($worst, [get_property [get_pins [[$load getInst] getName]/CLK] slew_max])}]
    }
    if {$worst <= $limit} {
      continue
    }
    lassign [centre_of $loads] x y
    set buffer [clock_cell [register_cell $loads] clock_split_[$gate getId] $gated $loads $x $y]
    set_dont_touch [get_cells [$buffer getName]]
    incr split
  }
  return $split
}

# Clock gates of the kit
proc is_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

# Span of a list of pins across both sides, in database units
proc span_of {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [centre_of [list $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Buffer behind a leaf gate for a group of its registers: the register groups' buffer where they lie
# as close together as a register group, and the stronger spread buffer where they lie further apart
proc register_cell {loads} {
  if {[span_of $loads] <= round($::clock_group_span * [[ord::get_db_block] getDbUnitsPerMicron])} {
    return $::clock_flop_buffer
  }
  return $::clock_spread_buffer
}

# Buffer for a group of loads, the smallest whose span in microns it covers
proc level_cell {loads} {
  set span [expr {[span_of $loads] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach {limit master} $::clock_level_spans {
    if {$span <= $limit} {
      return $master
    }
  }
  return [lindex $::clock_level_spans end]
}

# Build a branch from a clock net down to its registers, and return the delay estimated from the
# net's loads to the registers, in ns at the slow corner. A gate with more than a cluster of loads,
# or with gates behind it, gets a branch of its own first. A leaf gate moves to the centre of its
# registers and drives them, with a buffer for each near group where they lie far apart. Registers
# and memories without a gate go in groups under a buffer of about a gate's delay. Loads that are
# quicker to their registers then take more buffer levels above them, one level for each buffer
# delay that they lead the slowest by, so that the branch arrives at about the same time everywhere.
proc build_branch {prefix net} {
  set size $::clock_cluster_size
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set delays [dict create]
  set flops {}
  set index 0
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[is_gate $inst]} {
      set gated [[$inst findITerm GCLK] getNet]
      set loads [net_loads $gated]
      lassign [centre_of $loads] x y
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      set gates [lmap gated_load $loads {expr {[is_gate [$gated_load getInst]] ? 1 : [continue]}}]
      if {[llength $loads] > $size || [llength $gates]} {
        set below [build_branch ${prefix}_[incr index] $gated]
      } else {
        set below 0.0
        set groups [split_pins $loads $size [expr {round($::clock_gate_span * $dbu)}]]
        if {[llength $groups] > 1} {
          set part 0
          foreach group $groups {
            lassign [centre_of $group] x y
            clock_cell [register_cell $group] ${prefix}_spread_[incr index]_[incr part] $gated $group $x $y
          }
          set below $::clock_buffer_delay
        }
      }
      dict set delays $load [expr {$::clock_gate_delay + $below}]
    } elseif {[[$inst getMaster] isSequential] || [$inst isBlock]} {
      lappend flops $load
    } else {
      dict set delays $load 0.0
    }
  }

  # Group the registers and memories
  foreach group [split_pins $flops $size [expr {round($::clock_group_span * $dbu)}]] {
    if {![llength $group]} {
      continue
    }
    lassign [centre_of $group] x y
    set cell [clock_cell $::clock_flop_buffer ${prefix}_flops_[incr index] $net $group $x $y]
    dict set delays [input_of $cell] $::clock_buffer_delay
  }

  # Sort the loads by the buffer levels that they need above them
  set slowest [tcl::mathfunc::max {*}[dict values $delays]]
  set waiting [dict create]
  set deepest 0
  dict for {load delay} $delays {
    set levels [expr {int(round(($slowest - $delay) / $::clock_buffer_delay))}]
    dict lappend waiting $levels $load
    set deepest [expr {max($deepest, $levels)}]
  }

  # Cluster from the quickest loads upwards, joining each group of loads at its level
  set carried {}
  for {set level $deepest} {$level >= 0} {incr level -1} {
    set loads [concat $carried [expr {[dict exists $waiting $level] ? [dict get $waiting $level] : {}}]]
    if {$level == 0} {
      break
    }
    set carried {}
    foreach group [split_pins $loads $size] {
      lassign [centre_of $group] x y
      lappend carried [input_of [clock_cell [level_cell $group] ${prefix}_level_[incr index] $net $group $x $y]]
    }
  }
  set added 0
  while {[llength $loads] > $size} {
    set drivers {}
    foreach group [split_pins $loads $size] {
      lassign [centre_of $group] x y
      lappend drivers [input_of [clock_cell [level_cell $group] ${prefix}_level_[incr index] $net $group $x $y]]
    }
    set loads $drivers
    incr added
  }

  # Drive a gate's far-flung loads from one buffer beside it
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_gate [$driver getInst]] && [llength $loads] > 1 &&
      [span_of $loads] > round($::clock_gate_span * $dbu)} {
    lassign [centre_of [list [$driver getInst]]] x y
    clock_cell [level_cell $loads] ${prefix}_root $net $loads $x $y
    incr added
  }
  return [expr {$slowest + $added * $::clock_buffer_delay}]
}

# Mean late arrival of the registers under each of some nets, in ns
proc branch_means {nets} {
  set means {}
  foreach net $nets {
    lappend means [mean_arrival [register_pins $net]]
  }
  return $means
}

# Delay the input of a branch's driver one buffer at a time, until the mean arrival at its registers
# comes within the window of the target, in ns at the loaded corner
proc delay_branch {inst target window master prefix {limit 8}} {
  set input [input_of $inst]
  set pins [register_pins [output_net $inst]]
  set stages 0
  while {[mean_arrival $pins] < $target - $window && $stages < $limit} {
    lassign [centre_of [list $inst]] x y
    clock_cell $master ${prefix}_$stages [$input getNet] [list $input] $x $y
    estimate_parasitics -placement
    incr stages
  }
  return $stages
}
