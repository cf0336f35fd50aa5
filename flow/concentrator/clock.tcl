# Concentrator clock trees

source $flow_dir/lib/clock_tree.tcl
set block_db [ord::get_db_block]
set tree_cells {}
set gates_before [llength [instances_of sg13g2_slgcp_1]]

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

# Early branch for the sequencer port
# The port is timed against the clock pin, so its capture and output registers, and the gates that
# clock only them, go on a branch of their own before the regions take the rest.
set port_sinks [port_clock_group $port_register_patterns]
set early_pins {}
foreach inst $port_sinks {
  set clock_pin [$inst findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $port_sinks [$driver getInst]] < 0} {
    lappend early_pins $clock_pin
  }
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

# Move the early pins onto leaf buffers of at most 8 loads, grouped from south to north, the
# sequencer output registers apart from the capture registers
set output_pins [lmap pin $early_pins {expr {[string match *bin_out* [[$pin getInst] getName]] ? $pin : [continue]}}]
set capture_pins [lmap pin $early_pins {expr {$pin in $output_pins ? [continue] : $pin}}]
lassign [centroid $output_pins] x y
set output_branch [branch_buffer u_clock_early_output $clock_leaf_buffer $branch $x $y]
set leaves 0
foreach {pins leaf_branch} [list $capture_pins $branch $output_pins $output_branch] {
  set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [middle [$pin getInst]] 1]}]]
  for {set first 0} {$first < [llength $sorted]} {incr first 8} {
    set members [lmap item [lrange $sorted $first [expr {$first + 7}]] {lindex $item 0}]
    lassign [centroid $members] x y
    set net [branch_buffer u_clock_early_leaf_$leaves $clock_leaf_buffer $leaf_branch $x $y]
    move_pins $members $net
    incr leaves
  }
}

puts [format "concentrator clock: early branch of %d repeaters and %d leaf buffers to %d clock pins" \
  $hops $leaves [llength $early_pins]]

# Taps along the spine
# The spine net runs on upper metal to one tap for the head, one for each half of the spine and
# one for each column of lanes. Each register, gate and macro goes to the tap of its region, and
# the lanes' clock pins to theirs, which drives them directly because a lane's own tree takes
# longer than the top's.
set lane_pins [lmap name $lanes {[$block_db findInst $name] findITerm core_clk}]
set regions [dict create head {} west {} east {}]
foreach pin $sinks {
  if {[$pin getNet] ne $port_net || [lsearch -exact $lane_pins $pin] >= 0} {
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
  if {![llength $pins]} {
    puts "concentrator clock: no unit in the $region region, so it has no tap"
    continue
  }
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


# Branches below the taps
# Each leaf gate drives its registers directly where their edge stays sharp, so that most branches
# end in a gate. The site root gates, the reorder buffers' entry gates and the registers without a
# gate get balanced branches of their own.
dict for {region pins} $regions {
  if {[string match lanes_* $region] || ![llength $pins]} {
    continue
  }
  set delay [build_branch clock_$region [$block_db findNet core_clk_$region]]
  puts [format "concentrator clock: %s branch of %.2f ns estimated below its tap" $region $delay]
}

# Root buffer and branch of rx_clk
# The receive clock enters at the west edge beside the receive pins. A strong buffer beside the pin
# drives the branch of the sites' receive gates and the registers ahead of them.
set rx_net [$block_db findNet rx_clk]
set rx_loads [net_loads $rx_net]
set rx_root [clock_buffer u_clock_rx $clock_trunk_buffer $rx_net rx_clk_root]
move_pins $rx_loads [$block_db findNet rx_clk_root]
lassign [centre_of [$rx_net getBTerms]] x y
$rx_root setLocation $x $y
$rx_root setPlacementStatus PLACED
set delay [build_branch clock_rx [$block_db findNet rx_clk_root]]
puts [format "concentrator clock: rx_clk branch of %.2f ns estimated below its root buffer" $delay]
lappend tree_cells $entry $spine $rx_root {*}[lmap net $taps {$block_db findInst [string map {core_clk u_clock} $net]}]
detailed_placement

# Split the registers of leaf gates whose edge is slow on the placed wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "concentrator clock: [split_slow_gates $clock_gate_slew] leaf gates with slow edges split"

# Delay each region's tap until its registers' mean arrival reaches the region's target, which keeps
# the lanes and the sequencer port where they were timed. The receive clock's ports count from its
# own mean, and it meets core_clk only through synchronisers, so its branch keeps the delay that it
# has.
foreach {region target} $clock_region_means {
  set tap [$block_db findInst u_clock_$region]
  if {$tap eq "NULL"} {
    continue
  }
  set stages [delay_branch $tap $target $clock_mean_window $clock_delay_buffer u_clock_${region}_delay]
  puts [format "concentrator clock: %s tap delayed by %d buffers, mean %.3f ns against %.3f ns" $region $stages \
    [mean_arrival [register_pins [output_net $tap]]] $target]
}
detailed_placement

# Reorder buffer read clock one level early
# A read's data reaches the buffer's registers about 6.2 ns after the clock at the slow corner,
# which leaves too little of the func150 period. Each macro's read clock pin moves from its tree
# buffer to that buffer's input, where the pin's only other paths, its address and enables, have
# slack to spare. Where that input already drives a full cluster, the pin's own buffer is sized up
# instead. A pin behind a clock gate stays where it is.
set moved 0
set sized 0
foreach inst [instances_of $buffer_master] {
  set pin [$inst findITerm B_CLK]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set above [[input_of [$driver getInst]] getNet]
  if {[llength [net_loads $above]] < $clock_cluster_size} {
    $pin disconnect
    $pin connect $above
    incr moved
  } else {
    [$driver getInst] swapMaster [[ord::get_db] findMaster $clock_leaf_buffer]
    incr sized
  }
}
puts "concentrator clock: $moved reorder buffer read clocks moved one level early, $sized drivers sized up"

# Delay the sequencer output registers
# Their output must reach the pin within the func150 budget at the slow corner and, in the shift
# mode, no earlier than the mean register arrival at the fast corner. Clock buffers give that delay
# at a smaller ratio of slow to fast than hold buffers on the data path, so the output registers
# are clocked later than the capture registers, and their data path is kept short.
set output_driver [$block_db findInst u_clock_early_output]
set stages [delay_branch $output_driver $sequencer_output_clock $clock_mean_window $sequencer_delay_buffer u_clock_early_output_delay]
puts [format "concentrator clock: sequencer output registers delayed by %d buffers, mean %.3f ns against %.3f ns" \
  $stages [mean_arrival [register_pins [output_net $output_driver]]] $sequencer_output_clock]
detailed_placement

# Keep repair from resizing or moving what was built here, and check that the gates are as they were
foreach inst $tree_cells {
  set_dont_touch [get_cells [$inst getName]]
}
set gates_after [llength [instances_of sg13g2_slgcp_1]]
if {$gates_after != $gates_before} {
  error "the tree changed the clock gates from $gates_before to $gates_after"
}
set counts [dict create]
foreach inst $tree_cells {
  dict incr counts [[$inst getMaster] getName]
}
puts "concentrator clock: [llength $tree_cells] tree cells ([join [lmap {master count} $counts {list $master $count}] {, }])"
