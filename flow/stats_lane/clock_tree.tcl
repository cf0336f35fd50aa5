# Statistics lane clock tree procedures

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

# Split pins into groups of at most size and at most span across, in database units, halving each
# group across its longer side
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
  set half [expr {[llength $sorted] / 2}]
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
          clock_cell $::clock_spread_buffer ${prefix}_spread_${spread}_$index $gated $group $x $y
          incr index
        }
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
    set master [lindex $::clock_level_cells [expr {min($level, [llength $::clock_level_cells] - 1)}]]
    set drivers {}
    set index 0
    foreach group [split_pins $loads $::clock_cluster_size] {
      lassign [centre_of $group] x y
      lappend drivers [input_of [clock_cell $master ${prefix}_level${level}_$index $net $group $x $y]]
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

# Split the registers of each leaf gate whose edge at them is slower than the limit, in ns at the
# loaded corner, between two buffers. A leaf gate drives up to eight registers, and their spread
# decides whether its edge stays sharp.
proc split_slow_gates {limit} {
  set split 0
  foreach gate [instances_of sg13g2_slgcp_1] {
    set gated [[$gate findITerm GCLK] getNet]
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
    set index 0
    foreach group [split_pins $loads [expr {([llength $loads] + 1) / 2}]] {
      lassign [centre_of $group] x y
      set buffer [clock_cell $::clock_spread_buffer clock_split_[$gate getId]_$index $gated $group $x $y]
      set_dont_touch [get_cells [$buffer getName]]
      incr index
    }
    incr split
  }
  return $split
}
