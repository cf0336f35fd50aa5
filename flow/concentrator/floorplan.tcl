# Concentrator floorplan

set db [ord::get_db]
set block_db [ord::get_db_block]

# Lane and buffer outlines
set lane [$db findMaster $lane_master]
set buffer [$db findMaster $buffer_master]
if {$lane eq "NULL" || ![$lane isBlock]} {
  error "no abstract of $lane_master"
}
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
set buffer_width [microns [$buffer getWidth]]
set buffer_height [microns [$buffer getHeight]]

# Lane supply straps
# The lane's TopMetal1 straps are its supply pins and the top's straps continue them, so their pitch
# is read from the abstract.
set power_straps [supply_straps $lane POWER]
if {[llength $power_straps] < 2} {
  error "$lane_master has fewer than two TopMetal1 VDD straps"
}
set strap_pitch [microns [expr {[lindex $power_straps 1 0] - [lindex $power_straps 0 0]}]]
puts [format "concentrator floorplan: lane %.2f x %.2f um, strap pitch %.2f um" $lane_width $lane_height $strap_pitch]

# Die height and bands
set band_height [expr {$landing_gap + $landing_height + 2 * ($bus_gap + $bus_width) + $edge_gap}]
set core_bottom [snap_up $band_height $row_height]
set core_top [expr {$core_bottom + [snap_down [expr {$die_height - $band_height - $core_bottom}] $row_height]}]

# Lane columns
# Both lanes of a row sit on the top's strap grid, so they are a whole number of strap pitches apart.
# The channel grows from the planned 20 um to the next such distance.
set core_left $side_margin
set near_lane_x [snap_up [expr {$core_left + $buffer_width + $head_channel}] $site_width]
set lane_step [snap_up [expr {$lane_width + $planned_channel}] $strap_pitch]
set channel [expr {$lane_step - $lane_width}]
if {$channel > $max_channel + 1e-6} {
  error [format "lane channel of %.2f um at a strap pitch of %.2f um exceeds %.0f um" $channel $strap_pitch $max_channel]
}
set far_lane_x [expr {$near_lane_x + $lane_step}]
set core_right [expr {$core_left + [snap_up [expr {$far_lane_x + $lane_width - $core_left}] $site_width]}]
set die_width [expr {$core_right + $side_margin}]

# Spine between the rows
set north_lane_y [expr {$core_top - $lane_height}]
set south_lane_y [expr {$core_bottom + $entry_rows * $row_height}]
set spine_bottom [expr {$south_lane_y + $lane_height}]
set spine_top $north_lane_y
set spine_height [expr {$spine_top - $spine_bottom}]
if {$spine_height < 100.0} {
  error [format "spine of %.1f um leaves no room for the crossbar" $spine_height]
}

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "concentrator floorplan: die %.2f x %.2f um, core %.2f x %.2f um, spine %.2f um, lane channel %.2f um, head channel %.2f um" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
  $spine_height $channel [expr {$near_lane_x - $core_left - $buffer_width}]]

# Put tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers -clock $signal_layers

# Lanes
# Lanes 0 and 1 take the north row and lanes 2 and 3 the south row, the even ones next to the head.
# Each row then has a near and a far lane, so the crossbar outputs and the step and verdict wiring
# from the east end are alike in both rows. The south row is mirrored to face the spine.
foreach name $lanes x [list $near_lane_x $far_lane_x $near_lane_x $far_lane_x] \
  y [list $north_lane_y $north_lane_y $south_lane_y $south_lane_y] orientation {R0 R0 MX MX} {
  set inst [$block_db findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $lane} {
    error "no lane $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Reorder buffers
# Each site has a quarter of the head, two above and two below the spine's height, which stays free.
# A site's buffer lies at the top of its slice, R0, with its pins facing down into the band of de-skew,
# read and parser logic below it. Mirrored pairs sharing one band would put two sites' read registers
# under the same pin columns.
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of $buffer_master]]
if {[llength $buffers] != 4} {
  error "expected 4 instances of $buffer_master, found [llength $buffers]"
}
set slice_height [expr {($core_top - $core_bottom - $spine_height) / 4.0}]
set slice_tops [list $core_top [expr {$core_top - $slice_height}] $spine_bottom [expr {$spine_bottom - $slice_height}]]
foreach inst $buffers slice_top $slice_tops {
  set y [expr {$core_bottom + [snap_down [expr {$slice_top - $buffer_height - $core_bottom}] $row_height]}]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "concentrator floorplan: %s at %.2f %.2f" [$inst getName] $core_left $y]
}

# Read registers under the buffers' pin edges
# Read data leaves a buffer about 5.3 ns after the clock at the slow corner, and each bit loads the
# registers of the read queue. They are kept in a band under the buffer, so that the wires stay within
# the macro's 0.06 pF output limit. Other cells may share the band.
foreach inst $buffers {
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend registers [$load getInst]
      }
    }
  }
  set box [$inst getBBox]
  set name "[$inst getName]_read"
  set region [odb::dbRegion_create $block_db $name]
  odb::dbBox_create $region [$box xMin] [expr {[$box yMin] - [dbu [expr {$read_band_rows * $row_height}]]}] \
    [$box xMax] [$box yMin]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst $register
  }
  puts "concentrator floorplan: [llength $registers] read registers under [$inst getName]"
}

# Cut the rows clear of the macros
# A micron of halo keeps the Metal1 rails off the macros' Metal1 obstruction. Pieces shorter than a
# strap pitch go too, because a strap of each rail crosses only longer ones. That clears the channel
# between the lanes and the strip beside each buffer.
# Beside a buffer's east edge the halo is 4 um, because the wells of cells placed 1.1 um away broke
# the kit's well and buried-layer spacing rules (NW.b1, NBL.c and NBL.d, up to 3.2 um) against the
# buffer's own.
cut_rows -halo_width_x 4.0 -halo_width_y 1.0 -row_min_width $strap_pitch

# Placement blockages over the lanes and the power bands
foreach name $lanes {
  set box [[$block_db findInst $name] getBBox]
  create_blockage -region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
# Half-density strips in front of the lanes' pins
# Every lane signal leaves its lane through the pins along the spine-facing edge, where the spine's
# horizontal tracks also carry the crossbar and the register bus. Cells packed against the pins left
# the global route short of tracks in front of the northern lanes.
foreach name $lanes {
  set inst [$block_db findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [microns [$box yMin]]
    set strip [list [expr {$edge - $pin_front_depth}] $edge]
  } else {
    set edge [microns [$box yMax]]
    set strip [list $edge [expr {$edge + $pin_front_depth}]]
  }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pin_x [microns [[$iterm getBBox] xMin]]
    }
  }
  set left [expr {[tcl::mathfunc::min {*}$pin_x] - $pin_front_reach}]
  set right [expr {[tcl::mathfunc::max {*}$pin_x] + $pin_front_reach}]
  create_blockage -region [list $left [lindex $strip 0] $right [lindex $strip 1]] -max_density $pin_front_density
}
create_blockage -region [list 0 0 $die_width $core_bottom]
create_blockage -region [list 0 $core_top $die_width $die_height]

# Entry rows under the southern lanes near the channel
# The rows under the lanes do not survive the cut, so the entry rows are made again, with the
# orientation of the head's rows at the same height. The row under a lane's halo stays out.
set channel_left [expr {$near_lane_x + $lane_width}]
set entry_left [snap_down [expr {$channel_left - $entry_reach}] $site_width]
set entry_right [snap_up [expr {$far_lane_x + $entry_reach}] $site_width]
set entry_sites [expr {round(($entry_right - $entry_left) / $site_width)}]
set entry_count 0
foreach row [$block_db getRows] {
  set box [$row getBBox]
  if {[$box xMin] != [dbu $core_left] || [microns [$box yMax]] > $south_lane_y - 1.0 + 1e-6} {
    continue
  }
  odb::dbRow_create $block_db ENTRY_$entry_count [$row getSite] [dbu $entry_left] [$box yMin] [$row getOrient] \
    HORIZONTAL $entry_sites [dbu $site_width]
  incr entry_count
}
puts [format "concentrator floorplan: %d entry rows from %.2f to %.2f um" $entry_count $entry_left $entry_right]

# Fence for the sequencer port registers
# They lie within reach of the east edge at the spine, with the clock gates that clock only them, so
# that the early clock branch stays short.
set port_registers [port_clock_group $port_register_patterns]
if {[llength $port_registers] == 0} {
  error "no registers match $port_register_patterns"
}
set region [odb::dbRegion_create $block_db port_registers]
odb::dbBox_create $region [dbu [snap_up [expr {$die_width - $port_reach}] $site_width]] [dbu $spine_bottom] \
  [dbu $core_right] [dbu $spine_top]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region port_registers]
foreach inst $port_registers {
  $group addInst $inst
}
puts "concentrator floorplan: [llength $port_registers] sequencer port registers and gates fenced at the east edge"

# Pins
# Each site's receive bytes enter beside its own band, byte b belonging to site b % 4.
proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
foreach site {0 1 2 3} slice_top $slice_tops {
  set names {}
  for {set byte $site} {$byte < 16} {incr byte 4} {
    lappend names "rx_valid\[$byte\]"
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "rx_data\[[expr {8 * $byte + $bit}]\]"
    }
  }
  set_io_pin_constraint -pin_names $names \
    -region [format "left:%.2f-%.2f" [expr {$slice_top - $slice_height + 10.0}] [expr {$slice_top - $buffer_height}]]
}
set_io_pin_constraint -pin_names {rx_clk rx_rst_n} -region [format "left:%.2f-%.2f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names [port_names reg_*] -region [format "top:%.2f-%.2f" $core_left $near_lane_x]
set_io_pin_constraint -pin_names [port_names seq_*] -region [format "right:%.2f-%.2f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region [format "bottom:%.2f-%.2f" $channel_left $far_lane_x]

# Lane scan ports beside the channel, which leads to the lanes' pins at the spine
set lane_scan {}
foreach bterm [$block_db getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $lanes [[$iterm getInst] getName]] >= 0} {
      lappend lane_scan [$bterm getName]
      break
    }
  }
}

# Place them, with the test controls that reach every lane and site, near the channel
set_io_pin_constraint -pin_names [concat $lane_scan test_mode scan_en] \
  -region [format "bottom:%.2f-%.2f" $entry_left $entry_right]
set_io_pin_constraint -pin_names [lmap name [port_names scan_in* scan_out*] {expr {$name in $lane_scan ? [continue] : $name}}] \
  -region [format "bottom:%.2f-%.2f" $core_left $near_lane_x]
place_pins -hor_layers Metal3 -ver_layers Metal2

# Put every port back where the released abstract has it, so that a chip floorplan made for that
# release takes this one. The placer's choice above depends on the netlist, and release 1.2's
# register moved 188 of 317 pins when the sources were laid out again.
set channel [open $released_pins r]
set pin ""
set in_port 0
set layer ""
set placed 0
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {[regexp {^PIN (\S+)$} $line -> pin]} {
    set in_port 0
  } elseif {$pin ne "" && [regexp {^USE (POWER|GROUND) ;} $line]} {
    set pin ""
  } elseif {$pin ne "" && $line eq "PORT"} {
    set in_port 1
  } elseif {$in_port && [regexp {^LAYER (\S+) ;} $line -> layer]} {
  } elseif {$in_port && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x1 y1 x2 y2]} {
    if {[$block_db findBTerm $pin] eq "NULL"} {
      error "released pin $pin is no port of the block"
    }
    place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
    set pin ""
    set in_port 0
  }
}
close $channel
set ports [llength [lmap bterm [$block_db getBTerms] {expr {[[$bterm getNet] getSigType] eq "SIGNAL" ? $bterm : [continue]}}]]
if {$placed != $ports} {
  error "$placed released pins for $ports signal ports"
}
puts "concentrator pins: $placed placed as released"

# Count pins per edge
set pin_counts [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block_db getBTerms] {
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $core_left} {
    dict incr pin_counts west
  } elseif {$x > $core_right} {
    dict incr pin_counts east
  } elseif {$y > $core_top} {
    dict incr pin_counts north
  } elseif {$y < $core_bottom} {
    dict incr pin_counts south
  }
}
puts "concentrator floorplan: pins $pin_counts"
