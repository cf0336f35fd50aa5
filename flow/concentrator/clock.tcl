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

# Return the middle of an instance, in database units
proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the mean place of the instances of some pins, in database units
proc centroid {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [middle [$pin getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {round($x / double([llength $pins]))}] [expr {round($y / double([llength $pins]))}]]
}

# Input pins of a net
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Add a clock buffer on a net, driving a new clock net
proc clock_buffer {name master input output} {
  set block_db [ord::get_db_block]
  set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block_db $output]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $inst
}

# Move clock pins onto another net
proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# Remove tree buffers left without loads, walking up from the given nets
proc remove_unloaded {names} {
  set block_db [ord::get_db_block]
  set removed 0
  set names [lsort -unique $names]
  while {[llength $names]} {
    set net [$block_db findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [net_loads $net]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set inst [$driver getInst]
    lappend names [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Floorplan marks
set lane_boxes [lmap name $lanes {[$block_db findInst $name] getBBox}]
set head_right [[lindex $lane_boxes 0] xMin]
set channel_x [expr {([[lindex $lane_boxes 2] xMax] + [[lindex $lane_boxes 3] xMin]) / 2}]
set spine_bottom [[lindex $lane_boxes 2] yMax]
set spine_top [[lindex $lane_boxes 0] yMin]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set core [$block_db getCoreArea]

# Site root gates at their loads
# The placer puts each site's root gate of core_clk where the clock net pulls it. Each gate goes to
# the middle of its own loads, which lie in the head and the western spine, so that its gated branch
# is no longer than they need.
foreach site {0 1 2 3} {
  set gate [$block_db findInst "u_site$site.u_core_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "no root gate of site $site"
  }
  lassign [centroid [net_loads [[$gate findITerm GCLK] getNet]]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement

# Trunk up the channel
# The core_clk pin lies at the south end of the channel between the southern lanes, which has no
# rows. A strong buffer in the entry rows beside the pin drives the trunk up the channel on
# TopMetal1 to a second one at the spine's edge. Without a buffer near the pin, the pin's weak
# driver took the whole channel and the clock reached the spine about 0.2 ns later.
set port_net [$block_db findNet core_clk]
set sinks [net_loads $port_net]
set entry [clock_buffer u_clock_entry $clock_trunk_buffer $port_net core_clk_trunk]
set spine [clock_buffer u_clock_spine $clock_trunk_buffer [$block_db findNet core_clk_trunk] core_clk_spine]
place_fixed $entry [expr {$channel_x - [[$entry getMaster] getWidth] / 2}] [$core yMin]
place_fixed $spine [expr {$channel_x - [[$spine getMaster] getWidth] / 2}] $spine_bottom

# Taps along the spine
# The spine net runs on upper metal to one tap for the head, one for each half of the spine and
# one for each column of lanes. The tree builder then works from each tap over a few hundred
# microns. Each register, gate and macro goes to the tap of its region, the lanes' clock pins to
# theirs.
set lane_pins [lmap name $lanes {[$block_db findInst $name] findITerm core_clk}]
set regions [dict create head {} west {} east {}]
foreach pin $sinks {
  if {[lsearch -exact $lane_pins $pin] >= 0} {
    continue
  }
  set x [lindex [middle [$pin getInst]] 0]
  if {$x < $head_right} {
    dict lappend regions head $pin
  } elseif {$x < $channel_x} {
    dict lappend regions west $pin
  } else {
    dict lappend regions east $pin
  }
}
dict set regions lanes_west [list [lindex $lane_pins 0] [lindex $lane_pins 2]]
dict set regions lanes_east [list [lindex $lane_pins 1] [lindex $lane_pins 3]]
set spine_net [$block_db findNet core_clk_spine]
set taps {}
dict for {region pins} $regions {
  set tap [clock_buffer u_clock_$region $clock_trunk_buffer $spine_net core_clk_$region]
  lassign [centroid $pins] x y
  if {[string match lanes_* $region]} {
    set y $spine_middle
  }
  place_fixed $tap [expr {$x - [[$tap getMaster] getWidth] / 2}] $y
  move_pins $pins [$block_db findNet core_clk_$region]
  lappend taps core_clk_$region
  puts [format "concentrator clock: tap %s at %.0f %.0f um, %d loads" $region [microns $x] [microns $y] [llength $pins]]
}

# Upper metal for the trunk
# The channel and spine nets run on TopMetal1, with about a fortieth of Metal3's resistance per
# micron, and on Metal5 at twice its width.
create_ndr -name clock_trunk -width {Metal5 *2} -spacing {Metal4:Metal5 *2 TopMetal1 *1}
foreach name {core_clk_trunk core_clk_spine} {
  assign_ndr -ndr clock_trunk -net $name
}
keep_on_layers {core_clk_trunk core_clk_spine} $trunk_layers

# Early branch for the sequencer port
# The port is timed against the clock pin, so its capture and output registers, and the gates that
# clock only them, are taken off the balanced tree. The pins are found before the tree exists,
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
foreach name [concat u_clock_entry u_clock_spine [lmap net $taps {string map {core_clk u_clock} $net}]] {
  if {[$block_db findInst $name] eq "NULL"} {
    error "the tree builder removed $name"
  }
}

# Hang the taps on the spine net again
# The tree builder treats the taps as loads of the spine net and delays the nearer ones with chains
# of small buffers. Each tap drives its own balanced tree, so the chains go. The lanes' clock pins
# go straight onto their taps too, because a lane's own tree takes longer than the top's.
set stale {}
foreach name $taps {
  set tap [$block_db findInst [string map {core_clk u_clock} $name]]
  set input [[$tap findITerm A] getNet]
  if {$input ne $spine_net} {
    lappend stale [$input getName]
    move_pins [list [$tap findITerm A]] $spine_net
  }
}
foreach region {lanes_west lanes_east} {
  set net [$block_db findNet core_clk_$region]
  foreach pin [dict get $regions $region] {
    if {[$pin getNet] ne $net} {
      lappend stale [[$pin getNet] getName]
      move_pins [list $pin] $net
    }
  }
}
puts "concentrator clock: [remove_unloaded $stale] buffers between the spine buffer and the taps or lanes removed"

# Take out a root buffer between the pin and the entry buffer, which only delays every branch
set entry_input [[$entry findITerm A] getNet]
set driver [$entry_input getFirstOutput]
if {$entry_input ne $port_net && $driver ne "NULL" && [llength [net_loads $entry_input]] == 1} {
  set root [$driver getInst]
  [$entry findITerm A] disconnect
  [$entry findITerm A] connect [[$root findITerm A] getNet]
  odb::dbInst_destroy $root
  odb::dbNet_destroy $entry_input
  puts "concentrator clock: root buffer ahead of u_clock_entry removed"
}

# Add a buffer of the branch at a place that legalisation settles
proc branch_buffer {name master input x y} {
  set inst [clock_buffer $name $master $input ${name}_clock]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [[$inst findITerm X] getNet]
}

# Run repeaters from the channel's north end to the fence
lassign [middle $spine] start_x start_y
set end_x [tcl::mathfunc::min {*}[lmap pin $early_pins {lindex [middle [$pin getInst]] 0}]]
set end_y [expr {round([tcl::mathop::+ {*}[lmap pin $early_pins {lindex [middle [$pin getInst]] 1}]] / double([llength $early_pins]))}]
set hops [expr {max(1, int(ceil(($end_x - $start_x) / double([dbu $early_hop]))))}]
set branch [$block_db findNet core_clk_trunk]
set branch_nets {}
for {set hop 1} {$hop <= $hops} {incr hop} {
  set x [expr {$start_x + ($end_x - $start_x) * $hop / $hops}]
  set y [expr {$start_y + ($end_y - $start_y) * $hop / $hops}]
  set branch [branch_buffer u_clock_early_$hop $clock_trunk_buffer $branch $x $y]
  lappend branch_nets [$branch getName]
}
keep_on_layers $branch_nets $trunk_layers

# Move the early pins onto leaf buffers of at most 8 loads, grouped from south to north
set old_nets {}
set sorted [lsort -integer -index 1 [lmap pin $early_pins {list $pin [lindex [middle [$pin getInst]] 1]}]]
set leaves [expr {int(ceil([llength $sorted] / 8.0))}]
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
  set members [lmap entry [lrange $sorted [expr {$leaf * 8}] [expr {$leaf * 8 + 7}]] {lindex $entry 0}]
  lassign [centroid $members] x y
  set net [branch_buffer u_clock_early_leaf_$leaf $clock_leaf_buffer $branch $x $y]
  foreach pin $members {
    lappend old_nets [[$pin getNet] getName]
  }
  move_pins $members $net
}

# Remove tree buffers that the move left without loads
puts [format "concentrator clock: early branch of %d repeaters and %d leaf buffers to %d clock pins, %d tree buffers removed" \
  $hops $leaves [llength $early_pins] [remove_unloaded $old_nets]]
