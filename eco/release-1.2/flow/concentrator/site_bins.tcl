# Site verdict register ECO on the routed top

source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/clock_tree.tcl
read_views $timing_corners
read_db $::env(START_DB)
read_constraints
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

# Time the released top on extracted wires
stage_parasitics
report_stage 13_site_bins_before

# Take the fill out and open an incremental route
remove_fillers
global_route -start_incremental

# Index the design's registers by their RTL names
set registers [dict create]
foreach inst [$block_db getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_* $name] && [[$inst getMaster] isSequential]} {
    dict set registers [lindex [split $name "\$"] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc register_q {name} {
  return [pin_net [register $name] Q]
}

# Netlist edits, keeping the new cells and every net whose pins change
set new_cells {}
set new_nets {}
set touched_nets [dict create]
set new_loads [dict create]

# A new net takes its driver's name, with _net unless it is a register's output
proc add_net {name {type SIGNAL}} {
  if {![string match u_* $name]} {
    append name _net
  }
  set net [odb::dbNet_create $::block_db $name]
  $net setSigType $type
  lappend ::new_nets $net
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::new_nets $net] < 0} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc add_cell {master name pins} {
  set master_db [[ord::get_db] findMaster $master]
  if {$master_db eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block_db $master_db $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    touch $net
    if {[$iterm isInputSignal] && [lsearch -exact $::new_nets $net] < 0} {
      dict lappend ::new_loads [$net getName] $iterm
    }
  }
  lappend ::new_cells $inst
  return $inst
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc input_loads {net} {
  return [llength [net_loads $net]]
}

# Clock port that a clock net comes from, through buffers and gates
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [input_of $driver]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Copy of a signal through the release's buffers whose driver stands nearest a point, so that new
# loads far from a register do not load its output
proc nearest_copy {net point} {
  set best $net
  set best_distance 1e30
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre_of [list [$iterm getInst]]] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance && [input_loads $net] < 8} {
          set best $net
          set best_distance $distance
        }
      } elseif {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [output_net [$iterm getInst]]
      }
    }
  }
  return $best
}

# Find the release's nets for the change
set bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set last_bin [lmap bit $bits {register u_register_block.last_bin\[$bit\]}]
set last_bin_q [lmap inst $last_bin {pin_net $inst Q}]
set read_data [lmap bit $bits {register u_register_block.reg_rdata\[$bit\]}]
set west_anchor [centre_of $read_data]
set address [lmap bit $bits {register_q u_register_block.request_addr\[$bit\]}]
foreach bit {0 1 2 3 4} {
  lset address $bit [nearest_copy [lindex $address $bit] $west_anchor]
}
set request_write [nearest_copy [register_q u_register_block.request_write] $west_anchor]
set pending [nearest_copy [register_q u_register_block.pending] $west_anchor]
set acknowledge [nearest_copy [register_q u_register_block.reg_ack] $west_anchor]

# Report the paths into LAST_BIN and the read data registers as release 1.1 has them
set kept_ends [lmap inst [concat $last_bin $read_data] {sta::find_pin "[$inst getName]/D"}]
file delete $block_dir/13_site_bins_before.touched.rpt
foreach {check min_max} {setup max hold min} {
  report_checks -to $kept_ends -path_delay $min_max -group_path_count 3 -digits 3 >> $block_dir/13_site_bins_before.touched.rpt
  foreach corner $corners {
    set worst 1e9
    foreach end [find_timing_paths -to $kept_ends -path_delay $min_max -scenes $corner -group_path_count 1000 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e9)}]
    }
    puts [format "13_site_bins_before %s %s into LAST_BIN and the read data: wns %.3f ns" $corner $check $worst]
  }
}

# Size up the slowest cell of each read data path that the change would leave short
# The change puts an AND-OR cell of about 0.25 ns ahead of each read data register, so a path with
# less than that and the margin in hand has its slowest cell sized up where the next size fits in
# the room that the fill left. A start cell that would have to move is not sized. The margin keeps
# flat timing, which reads these paths like the top, above release 1.0's 0.17 ns.
set read_change_delay 0.25
set read_setup_margin 0.2
proc stronger_master {inst} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> function size]} {
    return ""
  }
  foreach next {2 4 8} {
    if {$next > $size} {
      set master [[ord::get_db] findMaster ${function}_$next]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}

proc fits_in_place {inst master} {
  set box [$inst getBBox]
  set right [expr {[$box xMin] + [$master getWidth]}]
  foreach other [$::block_db getInsts] {
    if {$other eq $inst || [[$other getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other_box xMin] < $right \
        && [$other_box xMax] > [$box xMin]} {
      return 0
    }
  }
  set core [$::block_db getCoreArea]
  return [expr {$right <= [$core xMax]}]
}

set slow_stage_delay 0.8
set repeater_master sg13g2_buf_4
set sized {}
foreach register $read_data {
  set end [sta::find_pin "[$register getName]/D"]
  for {set round 0} {$round < 8} {incr round} {
    set path [lindex [find_timing_paths -to $end -path_delay max -scenes slow] 0]
    set slack [$path slack]
    if {$slack * 1e9 >= $read_change_delay + $read_setup_margin} {
      break
    }
    set candidates {}
    set previous_arrival 0.0
    foreach point [$path points] {
      set arrival [$point arrival]
      set iterm [sta::sta_to_db_pin [$point pin]]
      if {$iterm ne "NULL"} {
        lappend candidates [list [expr {($arrival - $previous_arrival) * 1e9}] $iterm]
      }
      set previous_arrival $arrival
    }
    set done 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate delay iterm
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [is_gate $inst]} {
        continue
      }
      set master [stronger_master $inst]
      if {$master ne "" && [fits_in_place $inst $master]} {
        puts [format "site_bins: %s sized from %s to %s on the path into %s (%.3f ns)" [$inst getName] \
          [[$inst getMaster] getName] [$master getName] [$register getName] [expr {$slack * 1e9}]]
        $inst swapMaster $master
        lappend sized $inst
        set done 1
        break
      }
    }
    if {!$done} {
      break
    }
  }
}

# Give a buffer to each cell that still limits such a path, cannot grow in place, and takes long to
# drive its wire. All are chosen before any is added, since a new net has no extracted wire.
set slow_drivers [dict create]
foreach register $read_data {
  set path [lindex [find_timing_paths -to [sta::find_pin "[$register getName]/D"] -path_delay max -scenes slow] 0]
  if {[$path slack] * 1e9 >= $read_change_delay + $read_setup_margin} {
    continue
  }
  set slowest ""
  set slowest_delay $slow_stage_delay
  set previous_arrival 0.0
  foreach point [$path points] {
    set arrival [$point arrival]
    set iterm [sta::sta_to_db_pin [$point pin]]
    set delay [expr {($arrival - $previous_arrival) * 1e9}]
    set previous_arrival $arrival
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] && ![is_gate $inst] && $delay > $slowest_delay} {
      set slowest $iterm
      set slowest_delay $delay
    }
  }
  if {$slowest ne ""} {
    dict set slow_drivers [[$slowest getInst] getName] [list $slowest $slowest_delay [$register getName] [expr {[$path slack] * 1e9}]]
  }
}
set repeaters 0
set repeater_cells {}
dict for {name entry} $slow_drivers {
  lassign $entry iterm delay register slack
  set old [$iterm getNet]
  set repeater_name site_bins_repeater[incr repeaters]
  set far [add_net $repeater_name]
  foreach load [net_loads $old] {
    move_pin [$load getInst] [[$load getMTerm] getName] $far
  }
  lappend repeater_cells [list [add_cell $repeater_master $repeater_name [list A $old X $far]] [$iterm getInst]]
  puts [format "site_bins: %s, %.3f ns to drive its wire, given a buffer on the path into %s (%.3f ns)" $name $delay $register $slack]
}

# The toggle goes on the leaf gate of LAST_BIN's low bits, which must have room for it
set bin_clock [pin_net [lindex $last_bin 0] CLK]
if {[input_loads $bin_clock] >= 8} {
  error "LAST_BIN's gate [$bin_clock getName] has no room for the toggle"
}

# Nearest level net of core_clk that drives only leaf gates and has room for more
proc level_net_near {anchor room} {
  set found ""
  set best 1e30
  foreach net [$::block_db getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] == 0 || [llength $loads] > 8 - $room} {
      continue
    }
    set gates 1
    foreach load $loads {
      if {![is_gate [$load getInst]] || [[$load getMTerm] getName] ne "CLK"} {
        set gates 0
      }
    }
    if {!$gates} {
      continue
    }
    lassign [centre_of $loads] x y
    set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    if {$distance < $best && [clock_source $net] eq "core_clk"} {
      set best $distance
      set found $net
    }
  }
  if {$found eq ""} {
    error "no core_clk level net with room for $room leaf gates"
  }
  puts [format "site_bins: leaf gates on %s, %.0f um from their registers" [$found getName] [expr {$best / double($::dbu)}]]
  return $found
}

# The five new leaf gates stand by the read data registers, with the site fields and the seen register
set east_anchor [centre_of [lrange $last_bin 0 3]]
set west_level [level_net_near $west_anchor 5]

# Toggle beside LAST_BIN
set toggle_q [add_net u_register_block.bin_toggle]
set toggle_next [add_net site_bins_toggle_next]
set toggle [add_cell sg13g2_sdfrbpq_1 "u_register_block.bin_toggle\$_DFFE_PP0P_" [list CLK $bin_clock D $toggle_next Q $toggle_q]]
add_cell sg13g2_inv_1 site_bins_toggle_invert [list A $toggle_q Y $toggle_next]

# Delay the toggle and LAST_BIN where they reach the west registers. Their clock comes about 0.4 ns
# after LAST_BIN's, the difference between the east and west regions' insertion, which the short
# paths there would not hold.
set delay_master sg13g2_dlygate4sd3_1
set toggle_west [add_net site_bins_toggle_west]
add_cell $delay_master site_bins_toggle_delay [list A $toggle_q X $toggle_west]
set last_bin_west {}
foreach bit $bits {
  set net [add_net site_bins_last_bin$bit]
  add_cell $delay_master site_bins_last_bin_delay$bit [list A [lindex $last_bin_q $bit] X $net]
  lappend last_bin_west $net
}

# Seen register and the load pulse
set seen_q [add_net u_register_block.bin_seen]
set loaded [add_net site_bins_loaded]
set seen_clock [add_net site_bins_seen_clock CLOCK]
add_cell sg13g2_xor2_1 site_bins_loaded_xor [list A $toggle_west B $seen_q X $loaded]
set gates [list [add_cell sg13g2_slgcp_1 site_bins_seen_gate [list CLK $west_level GATE $loaded GCLK $seen_clock]]]
set seen [add_cell sg13g2_sdfrbpq_1 "u_register_block.bin_seen\$_DFFE_PP0P_" [list CLK $seen_clock D $toggle_west Q $seen_q]]

# Decode reads and writes of 0x0005 and reads of 0x0000 from the held request. The upper address
# registers stand about 1 mm west of the others, so their bits are ORed there and sent on a buffer.
set far_decode {}
set upper_parts {}
foreach {name bits_of} {middle {5 6 7} high {8 9 10 11} top {12 13 14 15}} {
  set net [add_net site_bins_address_${name}_any]
  set pins {}
  foreach pin {A B C D} bit $bits_of {
    if {$bit ne ""} {
      lappend pins $pin [lindex $address $bit]
    }
  }
  lappend far_decode [add_cell [expr {[llength $bits_of] == 3 ? "sg13g2_or3_1" : "sg13g2_or4_1"}] site_bins_address_$name [concat $pins [list X $net]]]
  lappend upper_parts $net
}
set upper_near [add_net site_bins_upper_any_near]
lappend far_decode [add_cell sg13g2_or3_1 site_bins_upper [list A [lindex $upper_parts 0] B [lindex $upper_parts 1] C [lindex $upper_parts 2] X $upper_near]]
set upper_any [add_net site_bins_upper_any]
set upper_buffer [add_cell sg13g2_buf_4 site_bins_upper_buffer [list A $upper_near X $upper_any]]
set match_5 [add_net site_bins_match_5]
add_cell sg13g2_nor4_1 site_bins_match_5 [list A $upper_any B [lindex $address 4] C [lindex $address 3] D [lindex $address 1] Y $match_5]
set match_0 [add_net site_bins_match_0]
add_cell sg13g2_nor4_1 site_bins_match_0 [list A $upper_any B [lindex $address 4] C [lindex $address 3] D [lindex $address 2] Y $match_0]
set low_zero [add_net site_bins_bits_1_0_zero]
add_cell sg13g2_nor2_1 site_bins_bits_1_0 [list A [lindex $address 1] B [lindex $address 0] Y $low_zero]
set local_access [add_net site_bins_local_access]
add_cell sg13g2_nor2b_1 site_bins_local [list A $acknowledge B_N $pending Y $local_access]
set local_read [add_net site_bins_local_read]
add_cell sg13g2_nor2b_1 site_bins_read [list A $request_write B_N $local_access Y $local_read]
set local_write [add_net site_bins_local_write]
add_cell sg13g2_and2_1 site_bins_write [list A $local_access B $request_write X $local_write]
set read_5 [add_net site_bins_read_5]
add_cell sg13g2_and4_1 site_bins_read_5 [list A $match_5 B [lindex $address 2] C [lindex $address 0] D $local_read X $read_5]
set clear [add_net site_bins_clear]
add_cell sg13g2_and4_1 site_bins_clear [list A $match_5 B [lindex $address 2] C [lindex $address 0] D $local_write X $clear]
set read_id [add_net site_bins_read_id]
add_cell sg13g2_and3_1 site_bins_read_id [list A $match_0 B $low_zero C $local_read X $read_id]

# Drive the read select of each half of the read data from a buffer, as sixteen loads exceed the
# fanout limit
set read_select {}
foreach half {low high} {
  set net [add_net site_bins_read_5_$half]
  add_cell sg13g2_buf_2 site_bins_read_5_$half [list A $read_5 X $net]
  lappend read_select $net
}

# Site fields, each behind its own leaf gate
set fields {}
for {set site 0} {$site < 4} {incr site} {
  set low [expr {4 * $site}]
  set any [add_net site_bins_site${site}_any]
  add_cell sg13g2_or4_1 site_bins_site${site}_any [list A [lindex $last_bin_west $low] B [lindex $last_bin_west [expr {$low + 1}]] \
    C [lindex $last_bin_west [expr {$low + 2}]] D [lindex $last_bin_west [expr {$low + 3}]] X $any]
  set update [add_net site_bins_site${site}_update]
  add_cell sg13g2_and2_1 site_bins_site${site}_update [list A $loaded B $any X $update]
  set enable [add_net site_bins_site${site}_enable]
  add_cell sg13g2_or2_1 site_bins_site${site}_enable [list A $update B $clear X $enable]
  set clock [add_net site_bins_site${site}_clock CLOCK]
  lappend gates [add_cell sg13g2_slgcp_1 site_bins_site${site}_gate [list CLK $west_level GATE $enable GCLK $clock]]
  for {set bit $low} {$bit < $low + 4} {incr bit} {
    set next [add_net site_bins_next$bit]
    add_cell sg13g2_and2_1 site_bins_next$bit [list A [lindex $last_bin_west $bit] B $update X $next]
    set q [add_net "u_register_block.site_bins\\\[$bit\\\]"]
    lappend fields [add_cell sg13g2_sdfrbpq_1 "u_register_block.site_bins\\\[$bit\\\]\$_DFFE_PP0P_" [list CLK $clock D $next Q $q]]
  }
}

# Change the read data at the registers' inputs: SITE_BINS at 0x0005, and ID bits 1:0
for {set bit 0} {$bit < 16} {incr bit} {
  set register [lindex $read_data $bit]
  set old [pin_net $register D]
  set new [add_net site_bins_read_data$bit]
  if {$bit == 0} {
    set kept [add_net site_bins_id_bit0]
    add_cell sg13g2_nor2b_1 site_bins_id_bit0 [list A $read_id B_N $old Y $kept]
    set old $kept
  } elseif {$bit == 1} {
    set kept [add_net site_bins_id_bit1]
    add_cell sg13g2_or2_1 site_bins_id_bit1 [list A $old B $read_id X $kept]
    set old $kept
  }
  set field_q [pin_net [lindex $fields $bit] Q]
  add_cell sg13g2_a21o_1 site_bins_read_data$bit [list A1 [lindex $read_select [expr {$bit / 8}]] A2 $field_q B1 $old X $new]
  move_pin $register D $new
}
set flops [concat [list $toggle $seen] $fields]

# Move the new loads of a release net that now exceeds the fanout limit behind a buffer of their own
set fanout_buffers 0
dict for {name loads} $new_loads {
  set net [$block_db findNet $name]
  if {[input_loads $net] <= 8} {
    continue
  }
  set fanout_name site_bins_fanout[incr fanout_buffers]
  set branch [add_net $fanout_name]
  add_cell sg13g2_buf_2 $fanout_name [list A $net X $branch]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  puts "site_bins: [llength $loads] new loads of $name moved behind a buffer"
}
puts "site_bins: [llength $new_cells] cells, [llength $gates] leaf gates, [llength $flops] registers added"

# Place the cells by group: the toggle and its inverter at LAST_BIN, the far decode at the upper
# address registers, and the rest by the read data registers. Each cell then moves to the mean of
# the pins that it connects within reach of its group, a few rounds, so that cells between new ones
# settle. Clock nets are left out, and so are pins beyond the reach, the far ends of long nets.
set east_cells [lmap inst $new_cells {expr {[regexp {bin_toggle|toggle_invert} [$inst getName]] ? $inst : [continue]}}]
set reach [expr {300 * $dbu}]
proc settle {cells anchor} {
  foreach inst $cells {
    $inst setLocation {*}$anchor
  }
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $cells {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          lassign [centre_of [list [$other getInst]]] x y
          if {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) <= $::reach} {
            lappend points [$other getInst]
          }
        }
      }
      if {[llength $points]} {
        $inst setLocation {*}[centre_of $points]
      }
    }
  }
}
settle $east_cells $east_anchor
foreach inst [lrange $far_decode 0 2] {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  set drivers {}
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  $inst setLocation {*}[centre_of $drivers]
}
[lindex $far_decode 3] setLocation {*}[centre_of [lrange $far_decode 0 2]]
$upper_buffer setLocation {*}[centre_of [list [lindex $far_decode 3]]]
set placed [concat $east_cells $far_decode [list $upper_buffer]]
settle [lmap inst $new_cells {expr {[lsearch -exact $placed $inst] < 0 ? $inst : [continue]}}] $west_anchor

# Put each read data change at its register, whose path it lengthens, and each repeater at its driver
foreach bit $bits {
  [$block_db findInst site_bins_read_data$bit] setLocation {*}[centre_of [list [lindex $read_data $bit]]]
}
foreach pair $repeater_cells {
  lassign $pair repeater driver
  $repeater setLocation {*}[centre_of [list $driver]]
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}

# Legalise the new cells with every start cell held where it stands
set held {}
foreach inst [$block_db getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reset and scan enable from the nearest net of the kind that feeds the register block and has room
proc control_nets {pin pattern} {
  set found [dict create]
  foreach inst [$::block_db getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set found [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  return [dict values $found]
}

proc nearest_with_room {nets inst} {
  lassign [centre_of [list $inst]] x y
  set best ""
  set best_distance 1e30
  foreach net $nets {
    if {[input_loads $net] >= 8} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [centre_of [list $driver]] dx dy
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net with room for [$inst getName]"
  }
  return $best
}

set reset_nets [control_nets RESET_B u_register_block.*]
set scan_nets [concat [control_nets SCE u_register_block.*] [control_nets SCE clockgate*]]
foreach inst $flops {
  move_pin $inst RESET_B [nearest_with_room $reset_nets $inst]
}
foreach inst [concat $flops $gates] {
  move_pin $inst SCE [nearest_with_room $scan_nets $inst]
}

# Stitch the toggle into the chain at its nearest register block neighbour, and the other registers
# into the chain at the read data registers, in order of place
proc chain_link {candidates inst} {
  lassign [centre_of [list $inst]] x y
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    set q [[$candidate findITerm Q] getNet]
    if {$q eq "NULL"} {
      continue
    }
    set next ""
    foreach iterm [$q getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      continue
    }
    lassign [centre_of [list $candidate]] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best [list $candidate $next]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chain link near [$inst getName]"
  }
  return $best
}

proc stitch {previous next inserted} {
  foreach inst $inserted {
    move_pin $inst SCD [pin_net $previous Q]
    set previous $inst
  }
  move_pin $next SCD [pin_net $previous Q]
}

set block_registers [lmap name [dict keys $registers u_register_block.*] {dict get $registers $name}]
lassign [chain_link $block_registers $toggle] previous next
stitch $previous $next [list $toggle]
puts "site_bins: toggle stitched between [$previous getName] and [$next getName]"

set west [concat [list $seen] $fields]
lassign [chain_link $block_registers [lindex $fields 0]] previous next
set ordered {}
set from $previous
while {[llength $west]} {
  lassign [centre_of [list $from]] x y
  set nearest 0
  set nearest_distance 1e30
  for {set index 0} {$index < [llength $west]} {incr index} {
    lassign [centre_of [list [lindex $west $index]]] wx wy
    set distance [expr {abs($x - $wx) + abs($y - $wy)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set from [lindex $west $nearest]
  lappend ordered $from
  set west [lreplace $west $nearest $nearest]
}
stitch $previous $next $ordered
puts "site_bins: [llength $ordered] registers stitched between [$previous getName] and [$next getName]"

# Trace every top chain from its port, through buffers, and report it as the stitch does
proc next_in_chain {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

foreach bterm [$block_db getBTerms] {
  if {![regexp {^scan_in\\?\[?([0-9]+)} [$bterm getName] -> chain]} {
    continue
  }
  set members {}
  set next [next_in_chain [$bterm getNet]]
  while {[llength $next] == 1} {
    set inst [lindex $next 0]
    if {[lsearch -exact $members $inst] >= 0} {
      error "scan chain $chain loops at [$inst getName]"
    }
    lappend members $inst
    set next [next_in_chain [pin_net $inst Q]]
  }
  if {[llength $next] > 1} {
    error "scan chain $chain forks after [[lindex $members end] getName]"
  }
  if {![llength $members]} {
    continue
  }
  set length 0.0
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [centre_of [list [lindex $members [expr {$index - 1}]]]] x0 y0
    lassign [centre_of [list [lindex $members $index]]] x1 y1
    set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
  puts [format "scan chain %d: %s, %d flops, %.0f um between flops, %s to %s" $chain \
    [clock_source [pin_net [lindex $members 0] CLK]] [llength $members] $length [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Take the wires off every release net whose pins changed, and route them with the new nets
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "site_bins: [dict size $touched_nets] release nets and [llength $new_nets] new nets to route"
global_route -end_incremental

# Judge the touched paths on global routes
estimate_parasitics -global_routing
set endpoints [concat [lmap inst $flops {$inst findITerm D}] [lmap inst $gates {$inst findITerm GATE}] \
  [lmap inst [concat $read_data $last_bin] {$inst findITerm D}]]
set startpoints [concat $last_bin [list [register u_register_block.request_write] [register u_register_block.pending] \
  [register u_register_block.reg_ack]] [lmap bit $bits {register u_register_block.request_addr\[$bit\]}]]
proc touched_slack {corner min_max} {
  set scene [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
  set worst 1e9
  foreach option [list [list -to [lmap iterm $::endpoints {sta::find_pin [$iterm getName]}]] \
                       [list -from [lmap inst $::startpoints {get_cells [$inst getName]}]]] {
    foreach end [find_timing_paths -path_delay $min_max {*}$scene {*}$option -group_path_count 10000 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e9)}]
    }
  }
  return $worst
}
proc report_touched {name} {
  foreach corner $::corners {
    foreach {check min_max} {setup max hold min} {
      puts [format "%s %s %s of the touched paths: wns %.3f ns" $name $corner $check [touched_slack $corner $min_max]]
    }
  }
  set report $::block_dir/$name.touched.rpt
  set ends [lmap iterm $::endpoints {sta::find_pin [$iterm getName]}]
  set starts [lmap inst $::startpoints {get_cells [$inst getName]}]
  report_checks -to $ends -path_delay max -group_path_count 3 -digits 3 > $report
  report_checks -from $starts -path_delay max -group_path_count 3 -digits 3 >> $report
  report_checks -to $ends -path_delay min -group_path_count 3 -digits 3 >> $report
  report_checks -from $starts -path_delay min -group_path_count 3 -digits 3 >> $report
}
report_touched 13_site_bins_groute

# Stop here with SITE_BINS_STOP_AT_GROUTE set, to judge a change before detailed routing
if {[info exists ::env(SITE_BINS_STOP_AT_GROUTE)]} {
  save_stage 13_site_bins_groute
  exit
}

# Route the new and touched nets in detail
detailed_route -output_drc $block_dir/13_site_bins.drc.rpt -verbose 1
check_antennas -report_file $block_dir/13_site_bins.antenna.rpt

# Fill again and write the database and DEF
filler_placement $fill_cells
global_connect
save_stage 13_site_bins

stage_parasitics
report_stage 13_site_bins
report_touched 13_site_bins
report_tree 13_site_bins
