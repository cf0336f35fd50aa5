# Statistics lane floorplan

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

# CoreSite is 0.48 um wide and 3.78 um high
set site 0.48
set row_height 3.78

# Sum cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the core from the synthesized area
set core_area [expr {($cell_area * $growth + $macro_area) / $target_utilization}]
set raw_width [expr {sqrt($aspect * $core_area) + 2 * $core_margin_x}]

# Round the width so that a lane and its channel span whole strap pitches
set pitches [expr {round(($raw_width + $channel_width) / $strap_pitch)}]
set die_width [expr {$pitches * $strap_pitch - $channel_width}]
set die_height [expr {round($die_width / $aspect / 0.005) * 0.005}]
set rows [expr {int(($die_height - 2 * $core_margin_y) / $row_height)}]
set core_top [expr {$core_margin_y + $rows * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] $core_top]
puts [format "lane floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, %d rows" \
  $cell_area $macro_area $die_width $die_height $rows]

# Put tracks on the cells' grid, 0.48 um across as the sites and 0.42 um up, a ninth of a row.
# The top metals keep the platform's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place the banks in two strips of two along the north edge, pins facing the ports
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of $bank_master]]
if {[llength $banks] != 4} {
  error "expected 4 instances of $bank_master, found [llength $banks]"
}
set bank_master_db [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master_db getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master_db getHeight] / double($dbu)}]

# Put the banks a halo from the core's sides and leave the rest of the width to one middle channel.
# Most of the upper strip's nets run down to the ports through that channel. With three equal
# channels of 59 um the middle one overflowed at global route by about 35 vertical tracks along
# the lower strip while the side ones stayed empty, and at 88 um the placer filled it with cells
# and it overflowed further.
set core_width [expr {$die_width - 2 * $core_margin_x}]
set west_x [expr {$core_margin_x + ceil($side_channel / $site) * $site}]
set east_x [expr {$core_margin_x + floor(($core_width - $side_channel - $bank_width) / $site) * $site}]
set middle_west [expr {$west_x + $bank_width}]
puts [format "lane channels: sides %.2f um, middle %.2f um" [expr {$west_x - $core_margin_x}] \
  [expr {$east_x - $middle_west}]]

# Put the north strip in the top rows, and the south strip the band's rows below it
set north_rows [expr {int(ceil($bank_height / $row_height))}]
set north_y [expr {$core_top - $north_rows * $row_height}]
set south_y [expr {$north_y - ($strip_gap_rows + $north_rows) * $row_height}]

foreach bank $banks {x y} [list $west_x $north_y $east_x $north_y $west_x $south_y $east_x $south_y] {
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0 -exact
  $bank setPlacementStatus FIRM
  puts [format "bank %s at %.2f %.2f" [$bank getName] $x $y]
}

# Keep rows clear of the banks
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# Keep cells out of the middle channel beside the lower strip, so that its tracks serve the nets
# that pass it
set channel_bottom [expr {$south_y - $bank_halo}]
set channel_top [expr {$south_y + $bank_height + $bank_halo}]
odb::dbBlockage_create $block_db [expr {round($middle_west * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
  [expr {round($east_x * $dbu)}] [expr {round($channel_top * $dbu)}]
puts [format "lane channel blockage: x %.2f to %.2f um, y %.2f to %.2f um" $middle_west $east_x \
  $channel_bottom $channel_top]

# Order the ports along the south edge by interface: configuration bus to the west, pixel stream
# in the middle, then clock and reset, step and verdict toward the sequencer in the east, and test
set pin_groups {
  {cfg_*}
  {pix_*}
  {core_clk core_rst_n}
  {step_* verdict_*}
  {test_mode scan_en scan_in* scan_out*}
}

# List ports by group and pattern, buses by bit
proc bus_order {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> a_base a_bit
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> b_base b_bit
  if {$a_base ne $b_base} {
    return [string compare $a_base $b_base]
  }
  return [expr {($a_bit eq "" ? -1 : $a_bit) - ($b_bit eq "" ? -1 : $b_bit)}]
}
set port_names [lmap bterm [$block_db getBTerms] {$bterm getName}]
set ordered {}
set grouped {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    set found [lsort -command bus_order [lsearch -all -inline -glob $port_names $pattern]]
    foreach name $found {
      if {$name ni $grouped} {
        lappend names $name
        lappend grouped $name
      }
    }
  }
  lappend ordered $names
}
set loose [lmap name $port_names {expr {$name in $grouped ? [continue] : $name}}]
if {[llength $loose]} {
  error "ports in no pin group: $loose"
}

# Centre the pixel group on the edge
set before [llength [lindex $ordered 0]]
set middle [llength [lindex $ordered 1]]
set x [expr {$die_width / 2 - ($before + $middle / 2.0) * $pin_pitch - $pin_group_gap}]
set x [expr {round($x / $site) * $site}]

# Draw the pins 0.3 um wide
# The top's router lands on a pin with a 0.21 um via pad centred on it, and on a pin of the minimum
# 0.2 um width the pad's 5 nm overhang left Metal2 notches (M2.b) beside the jog into the pin.
foreach names $ordered {
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0.5] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x + $pin_group_gap}]
}
