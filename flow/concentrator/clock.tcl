# Concentrator clock trees

set block_db [ord::get_db_block]

# Return the lowest row at or above y that spans x, in database units
proc row_above {x y} {
  set found NULL
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax] || [$box yMin] < $y} {
      continue
    }
    if {$found eq "NULL" || [$box yMin] < [[$found getBBox] yMin]} {
      set found $row
    }
  }
  if {$found eq "NULL"} {
    error "no row above [microns $x] [microns $y] um"
  }
  return $found
}

# Place a fixed cell at the site nearest to x in the lowest row at or above y
proc place_fixed {inst x y} {
  set row [row_above $x $y]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$origin + (($x - $origin) / $site) * $site}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# Clock trunk up the channel
# The core_clk pin lies at the south end of the channel between the southern lanes, which has no
# rows. A strong buffer in the entry rows beside the pin drives a routed trunk up the channel to a
# second one at the spine's edge, from where the tree spreads. Without a buffer near the pin, the
# pin's weak driver took the whole channel and the clock reached the spine about 0.2 ns later.
set entry_master [[ord::get_db] findMaster $clock_trunk_buffer]
set port_net [$block_db findNet core_clk]
set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set trunk_net [odb::dbNet_create $block_db core_clk_trunk]
set spine_net [odb::dbNet_create $block_db core_clk_spine]
$trunk_net setSigType CLOCK
$spine_net setSigType CLOCK
set entry [odb::dbInst_create $block_db $entry_master u_clock_entry]
set spine [odb::dbInst_create $block_db $entry_master u_clock_spine]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $spine_net
}
[$entry findITerm A] connect $port_net
[$entry findITerm X] connect $trunk_net
[$spine findITerm A] connect $trunk_net
[$spine findITerm X] connect $spine_net

# Put the two buffers at the channel's ends
set lane_boxes [lmap name $lanes {[$block_db findInst $name] getBBox}]
set channel_x [expr {([[lindex $lane_boxes 2] xMax] + [[lindex $lane_boxes 3] xMin]) / 2}]
set core [$block_db getCoreArea]
place_fixed $entry [expr {$channel_x - [$entry_master getWidth] / 2}] [$core yMin]
place_fixed $spine [expr {$channel_x - [$entry_master getWidth] / 2}] [[lindex $lane_boxes 2] yMax]
puts [format "concentrator clock: trunk of %.0f um on x %.2f um from the pin to the spine, %d loads moved" \
  [microns [expr {[[lindex $lane_boxes 2] yMax] - [$core yMin]}]] [microns $channel_x] [llength $loads]]

# Early branch for the sequencer port
# The port is timed against the clock pin, so its capture and output registers, and the gates that
# clock only them, are taken off the balanced tree. A branch of their own leaves the trunk beside
# the spine buffer and runs east through repeaters to leaf buffers beside them. Asked for that skew,
# the tree builder delayed the rest of the tree instead. The pins are found before the tree exists,
# while the gates still drive their registers directly.
set port_sinks [port_clock_group $port_register_patterns]
set early_pins {}
foreach inst $port_sinks {
  set clock_pin [$inst findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $port_sinks [$driver getInst]] < 0} {
    lappend early_pins $clock_pin
  }
}

# Build both trees
# Liberty's fanout limit of 8 binds the clock nets too, so clusters take at most 8 sinks.
clock_tree_synthesis -root_buf $clock_trunk_buffer -buf_list $clock_buffers -sink_clustering_size 8 {*}$cts_options
foreach name {u_clock_entry u_clock_spine} {
  if {[$block_db findInst $name] eq "NULL"} {
    error "the tree builder removed $name"
  }
}

# Return the middle of an instance, in database units
proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Add a buffer of the branch at a place that legalisation settles
proc branch_buffer {name master input x y} {
  set block_db [ord::get_db_block]
  set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block_db ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Run repeaters from the channel's north end to the fence
set spine [$block_db findInst u_clock_spine]
lassign [middle $spine] start_x start_y
set end_x [tcl::mathfunc::min {*}[lmap pin $early_pins {lindex [middle [$pin getInst]] 0}]]
set end_y [expr {round([tcl::mathop::+ {*}[lmap pin $early_pins {lindex [middle [$pin getInst]] 1}]] / double([llength $early_pins]))}]
set hops [expr {max(1, int(ceil(($end_x - $start_x) / double([dbu $early_hop]))))}]
set branch [$block_db findNet core_clk_trunk]
for {set hop 1} {$hop <= $hops} {incr hop} {
  set x [expr {$start_x + ($end_x - $start_x) * $hop / $hops}]
  set y [expr {$start_y + ($end_y - $start_y) * $hop / $hops}]
  set branch [branch_buffer u_clock_early_$hop $clock_trunk_buffer $branch $x $y]
}

# Move the early pins onto leaf buffers of at most 8 loads, grouped from south to north
set old_nets {}
set sorted [lsort -integer -index 1 [lmap pin $early_pins {list $pin [lindex [middle [$pin getInst]] 1]}]]
set leaves [expr {int(ceil([llength $sorted] / 8.0))}]
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
  set members [lmap entry [lrange $sorted [expr {$leaf * 8}] [expr {$leaf * 8 + 7}]] {lindex $entry 0}]
  set x [expr {round([tcl::mathop::+ {*}[lmap pin $members {lindex [middle [$pin getInst]] 0}]] / double([llength $members]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap pin $members {lindex [middle [$pin getInst]] 1}]] / double([llength $members]))}]
  set net [branch_buffer u_clock_early_leaf_$leaf $clock_leaf_buffer $branch $x $y]
  foreach pin $members {
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
    $pin connect $net
  }
}

# Remove tree buffers that the move left without loads
set removed 0
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets]} {
  set net [$block_db findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend old_nets [$input getName]
  incr removed
}
puts [format "concentrator clock: early branch of %d repeaters and %d leaf buffers to %d clock pins, %d tree buffers removed" \
  $hops $leaves [llength $early_pins] $removed]
