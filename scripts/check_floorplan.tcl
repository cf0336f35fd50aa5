# Floorplan check

source [file dirname [info script]]/../flow/lib/common.tcl

# Open the stage given, or else the latest one built
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage eq ""} {
  set stage [latest_stage $block_dir]
  if {$stage eq ""} {
    error "no database of $block in $block_dir"
  }
}
read_db $block_dir/$stage.odb
puts "$block floorplan check on $stage"

set block_db [ord::get_db_block]
set dbu [expr {double([$block_db getDbUnitsPerMicron])}]
set die [$block_db getDieArea]
set core [$block_db getCoreArea]
set failures 0

proc check {passed text} {
  puts "[expr {$passed ? "ok  " : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc area_of {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
}

# Edge of the die that a port's pins touch, or none
proc pin_side {bterm} {
  set sides {}
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] == [$::die xMin]} {
      lappend sides west
    } elseif {[$box xMax] == [$::die xMax]} {
      lappend sides east
    } elseif {[$box yMax] == [$::die yMax]} {
      lappend sides north
    } elseif {[$box yMin] == [$::die yMin]} {
      lappend sides south
    } else {
      lappend sides none
    }
  }
  return [lsort -unique $sides]
}

# Check the signal layers of the block's settings
proc check_layers {lowest_allowed highest} {
  set tech [[ord::get_db] getTech]
  lassign [split $::signal_layers -] low high
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set allowed_level [[$tech findLayer $lowest_allowed] getRoutingLevel]
  check [expr {$high eq $highest && $low_level >= $allowed_level}] \
    "signal layers $::signal_layers, within $lowest_allowed-$highest and up to $highest"
}

if {$block eq "stats_lane"} {

  # Measure utilization, with fill left out
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_of $master]}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match sg13g2_fill* [$master getName]]} {
      set cell_area [expr {$cell_area + [area_of $master]}]
    }
  }
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  set routed [stage_marked routed]
  set kind [expr {$routed ? "measured on the routed lane" : "an estimate, since $stage is not yet routed"}]
  puts [format "utilization: cells %.0f um2, banks %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
  check [expr {abs($utilization - 54.0) <= 1.0}] [format "utilization %.2f%% (%s), 54%% within one point" \
    $utilization $kind]

  # Check the outline
  set width [um [$die dx]]
  set height [um [$die dy]]
  set ratio [expr {$width / $height}]
  check [expr {abs($ratio / 1.5 - 1.0) <= 0.01}] [format "outline %.2f x %.2f um, aspect %.4f, 1.5 within 1%%" \
    $width $height $ratio]

  # Check that every signal port lies on the south edge
  set off_edge {}
  set ports 0
  foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    if {[pin_side $bterm] ne "south"} {
      lappend off_edge [$bterm getName]
    }
  }
  check [expr {![llength $off_edge]}] "$ports signal ports, [llength $off_edge] off the south edge [lrange $off_edge 0 4]"

  # Judge cells in the halos only once they stand in rows. Global placement spreads cells over the
  # halos, which have no rows, and legalization moves them out.
  set row_bottoms {}
  foreach row [$block_db getRows] {
    lappend row_bottoms [lindex [$row getOrigin] 1]
  }
  set row_bottoms [lsort -unique -integer $row_bottoms]
  set legal 1
  foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock] && [lsearch -sorted -integer $row_bottoms [[$inst getBBox] yMin]] < 0} {
      set legal 0
      break
    }
  }
  if {!$legal} {
    puts "cells are not yet in rows: the halos are judged by the rows alone"
  }

  # Check each bank: R0, pins toward the port edge, halo clear of rows and cells
  set banks [instances_of $bank_master]
  check [expr {[llength $banks] == 4}] "[llength $banks] banks of $bank_master"
  set halo [expr {round($bank_halo * $dbu)}]
  foreach bank $banks {
    set box [$bank getBBox]
    set name [$bank getName]
    set pin_y {}
    foreach iterm [$bank getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      lappend pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set highest_pin [tcl::mathfunc::max {*}$pin_y]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    check [expr {[$bank getOrient] eq "R0" && $highest_pin < $middle}] [format "%s: %s, signal pins up to %.2f um above its south edge" \
      $name [$bank getOrient] [um [expr {$highest_pin - [$box yMin]}]]]

    # Halo ring, from the macro's edge out by the halo
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set intruders {}
    foreach row [$block_db getRows] {
      set area [$row getBBox]
      if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
        lappend intruders [$row getName]
      }
    }
    foreach inst [expr {$legal ? [$block_db getInsts] : {}}] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        lappend intruders [$inst getName]
      }
    }
    check [expr {![llength $intruders]}] [format "%s: %d rows or cells within its %.1f um halo %s" $name [llength $intruders] \
      $bank_halo [lrange $intruders 0 2]]
  }

  check_layers Metal1 Metal5

} else {

  # Lanes: north row R0, south row MX
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows [dict create north {} south {}]
  foreach name $lanes {
    set lane [$block_db findInst $name]
    if {$lane eq "NULL"} {
      check 0 "no lane $name"
      continue
    }
    set box [$lane getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y ? "north" : "south"}]
    set expected [expr {$row eq "north" ? "R0" : "MX"}]
    dict lappend rows $row $lane
    check [expr {[$lane getOrient] eq $expected}] "$name in the $row row, [$lane getOrient], $expected expected"
  }

  # Channels between the lanes of each row
  set channel {}
  foreach row {north south} {
    set placed [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $row]]
    if {[llength $placed] != 2} {
      check 0 "$row row holds [llength $placed] lanes"
      continue
    }
    lassign $placed near far
    set gap [um [expr {[[$far getBBox] xMin] - [[$near getBBox] xMax]}]]
    check [expr {$gap >= 0 && $gap <= 30.0}] [format "%s row channel %.2f um, at most 30 um" $row $gap]
    if {$row eq "south"} {
      set channel [list [[$near getBBox] xMax] [[$far getBBox] xMin]]
    }
  }

  # Pin sides by interface
  set sides {
    rx_* west
    reg_* north
    seq_* east
    core_clk south
    core_rst_n south
    test_mode south
    scan_en south
    scan_in* south
    scan_out* south
  }
  set counts [dict create]
  foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    set side [pin_side $bterm]
    if {$expected eq ""} {
      check 0 "port $name has no expected side"
      continue
    }
    if {$side ne $expected} {
      check 0 "port $name on [join $side ,], $expected expected"
      continue
    }
    dict incr counts $expected

    # The core clock and reset enter at the channel between the southern lanes
    if {$name in {core_clk core_rst_n} && [llength $channel]} {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      check [expr {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]}] [format "%s at x %.2f um, channel %.2f to %.2f um" \
        $name [um $x] [um [lindex $channel 0]] [um [lindex $channel 1]]]
    }
  }
  puts "ports by side: $counts"

  check_layers Metal1 TopMetal1
}

if {$failures} {
  error "$block floorplan check: $failures failed"
}
puts "$block floorplan check passed"
