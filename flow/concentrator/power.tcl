# Concentrator power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Floorplan as placed
set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set core [$block_db getCoreArea]
set die_width [microns [$die xMax]]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Lane straps
set lane [[ord::get_db] findMaster $lane_master]
set power_straps [supply_straps $lane POWER]
set ground_straps [supply_straps $lane GROUND]
set strap_pitch [microns [expr {[lindex $power_straps 1 0] - [lindex $power_straps 0 0]}]]
set strap_width [microns [expr {[lindex $power_straps 0 1] - [lindex $power_straps 0 0]}]]
set lane_power_offset [microns [lindex $power_straps 0 0]]
set lane_ground_offset [microns [lindex $ground_straps 0 0]]
set first_lane_x [microns [[[$block_db findInst [lindex $lanes 0]] getBBox] xMin]]

# Edge bands
# The VDD bus is outer at the north edge and the VSS bus at the south edge, so each rail's straps join
# their bus directly at one edge and through jumpers at the other.
set tech [[ord::get_db] getTech]
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer TopMetal1]
set vdd [$block_db findNet VDD]
set vss [$block_db findNet VSS]
set bands [list \
  [list $core_top 1 $vdd $vss] \
  [list $core_bottom -1 $vss $vdd]]

# Return a box between two distances from a band's lane edge, in database units
proc band_box {edge sense from to} {
  set first [expr {$edge + $sense * $from}]
  set second [expr {$edge + $sense * $to}]
  return [list [dbu [expr {min($first, $second)}]] [dbu [expr {max($first, $second)}]]]
}

# Distances from the lane edge
set landing_from $landing_gap
set landing_to [expr {$landing_from + $landing_height}]
set inner_from [expr {$landing_to + $bus_gap}]
set inner_to [expr {$inner_from + $bus_width}]
set outer_from [expr {$inner_to + $bus_gap}]
set outer_to [expr {$outer_from + $bus_width}]

# TopVia1 arrays of the jumpers
# Cuts of 0.42 um at a pitch of 0.84 um, enclosed by 0.1 um of Metal5 and 0.61 um of TopMetal1.
proc jumper_via {name rows columns} {
  set tech [[ord::get_db] getTech]
  set params [odb::dbViaParams]
  $params setCutLayer [$tech findLayer TopVia1]
  $params setBottomLayer [$tech findLayer Metal5]
  $params setTopLayer [$tech findLayer TopMetal1]
  $params setXCutSize [dbu 0.42]
  $params setYCutSize [dbu 0.42]
  $params setXCutSpacing [dbu 0.42]
  $params setYCutSpacing [dbu 0.42]
  $params setXBottomEnclosure [dbu 0.1]
  $params setYBottomEnclosure [dbu 0.1]
  $params setXTopEnclosure [dbu 0.61]
  $params setYTopEnclosure [dbu 0.61]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create [ord::get_db_block] $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen56]
  $via setViaParams $params
  return $via
}
proc cuts_across {length} {
  return [expr {int(floor(($length - 2 * 0.61 - 0.42) / 0.84)) + 1}]
}
set via_columns [cuts_across $strap_width]
set landing_via [jumper_via jumper_landing [cuts_across $landing_height] $via_columns]
set bus_via [jumper_via jumper_bus [cuts_across $bus_width] $via_columns]

# Wiring of the band and strap shapes
foreach net [list $vdd $vss] {
  set wires($net) [odb::dbSWire_create $net ROUTED]
}

# Buses across the die, which are also the top's supply pins
foreach band $bands {
  lassign $band edge sense outer_net inner_net
  foreach net [list $inner_net $outer_net] from [list $inner_from $outer_from] to [list $inner_to $outer_to] {
    lassign [band_box $edge $sense $from $to] y1 y2
    odb::dbSBox_create $wires($net) $top_metal [dbu $edge_gap] $y1 [dbu [expr {$die_width - $edge_gap}]] $y2 STRIPE
    set bterm [$block_db findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net [$net getName]]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal [dbu $edge_gap] $y1 [dbu [expr {$die_width - $edge_gap}]] $y2
    $pin setPlacementStatus FIRM
  }
}

# Straps over the whole core height
# Each strap runs from band to band over the lanes' own straps, at their pitch and offsets. It ends in
# the inner bus of its rail, or at a landing where a Metal5 jumper takes it under the inner bus to the
# outer one.
set straps {}
foreach net [list $vdd $vss] offset [list $lane_power_offset $lane_ground_offset] {
  set x [expr {$first_lane_x + $offset}]
  set x [expr {$x - $strap_pitch * floor(($x - $core_left) / $strap_pitch)}]
  for {} {$x + $strap_width <= $core_right} {set x [expr {$x + $strap_pitch}]} {
    lappend straps [list $x $net]
  }
}
set jumpers 0
foreach strap $straps {
  lassign $strap x net
  set x1 [dbu $x]
  set x2 [dbu [expr {$x + $strap_width}]]
  set xc [expr {($x1 + $x2) / 2}]
  set ends {}
  foreach band $bands {
    lassign $band edge sense outer_net inner_net
    if {$net eq $inner_net} {
      lappend ends {*}[band_box $edge $sense 0 $inner_to]
      continue
    }
    lappend ends {*}[band_box $edge $sense 0 $landing_to]
    lassign [band_box $edge $sense $landing_from $outer_to] y1 y2
    odb::dbSBox_create $wires($net) $metal5 $x1 $y1 $x2 $y2 STRIPE
    lassign [band_box $edge $sense $landing_from $landing_to] y1 y2
    odb::dbSBox_create $wires($net) $landing_via $xc [expr {($y1 + $y2) / 2}] STRIPE
    lassign [band_box $edge $sense $outer_from $outer_to] y1 y2
    odb::dbSBox_create $wires($net) $bus_via $xc [expr {($y1 + $y2) / 2}] STRIPE
    incr jumpers
  }
  odb::dbSBox_create $wires($net) $top_metal $x1 [tcl::mathfunc::min {*}$ends] $x2 [tcl::mathfunc::max {*}$ends] STRIPE
}
puts [format "power: %d TopMetal1 straps at a pitch of %.2f um, %d jumpers" [llength $straps] $strap_pitch $jumpers]

# Core grid
# Metal5 straps lie between two rails, so that the rails' via stacks to TopMetal1 pass beside them.
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch [expr {8 * $row_height}]
define_pdn_grid -name straps -existing
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$row_height / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Reorder buffer grids
# Metal5 straps cross the buffers' Metal4 supply pins. At a pitch of four rows, each buffer gets three
# VDD straps over its periphery pins (lowest 47 um) and five over its array pins (VDDARRAY!).
set buffer_strap_pitch [expr {4 * $row_height}]
define_pdn_grid -name buffers -macro -cells $buffer_master -voltage_domains CORE -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid buffers -layer Metal5 -width $metal5_width -pitch $buffer_strap_pitch -offset [expr {$row_height / 2}]
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}

# Supply taps
# The chip feeds each rail through three taps on each edge bus, at one sixth, one half and five sixths
# of the die width. The list goes to the sign-off configuration as the grid's sources.
set sources [open $block_dir/power_sources.toml w]
foreach net [list $vdd $vss] {
  set points {}
  foreach band $bands {
    lassign $band edge sense outer_net inner_net
    if {$net eq $outer_net} {
      set middle [expr {$edge + $sense * ($outer_from + $outer_to) / 2}]
    } else {
      set middle [expr {$edge + $sense * ($inner_from + $inner_to) / 2}]
    }
    foreach share {1 3 5} {
      lappend points [format {["TopMetal1", %.2f, %.2f]} [expr {$die_width * $share / 6.0}] $middle]
    }
  }
  puts $sources "sources.[$net getName] = \[[join $points {, }]\]"
  puts "power: taps of [$net getName]: [join $points {, }]"
}
close $sources
