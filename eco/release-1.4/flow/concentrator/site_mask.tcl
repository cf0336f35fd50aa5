# SITE_BINS mask and identifier ECO in metal on the routed top

source [file dirname [info script]]/../lib/common.tcl
read_views $timing_corners
read_db $::env(START_DB)
read_constraints
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set stage 13_site_mask

# Time the released top on extracted wires
stage_parasitics
report_stage ${stage}_before

# Registers by their RTL names
set registers [dict create]
foreach inst [$block_db getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_* $name] && [[$inst getMaster] isSequential]} {
    dict set registers [lindex [split $name "\$"] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "site_mask: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "site_mask: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "site_mask: net [$net getName] has no driver"
  }
  return [$driver getInst]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort $pins]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Find the shared clear of the four SITE_BINS fields. Each field's registers run on a leaf clock
# gate, whose enable gate takes the inverted clear on one input beside the field's own verdict
# terms. The net that all four enable gates share is that inverted clear.
set field_gates {}
foreach site {0 1 2 3} {
  set flop [register u_register_block.site_bins\[[expr {4 * $site}]\]]
  set clock_gate [driver_of [pin_net $flop CLK]]
  if {![[$clock_gate getMaster] isSequential] && ![string match *lgcp* [[$clock_gate getMaster] getName]]} {
    error "site_mask: site $site's field is not behind a clock gate"
  }
  set enable_gate [driver_of [pin_net $clock_gate GATE]]
  lappend field_gates $enable_gate
  puts "site_mask: site $site field on [$clock_gate getName], enable from [$enable_gate getName] ([[$enable_gate getMaster] getName])"
}
set shared [input_nets [lindex $field_gates 0]]
foreach gate [lrange $field_gates 1 end] {
  set nets [input_nets $gate]
  set shared [lmap net $shared {expr {[lsearch -exact $nets $net] >= 0 ? $net : [continue]}}]
}
if {[llength $shared] != 1} {
  error "site_mask: the field enables share [llength $shared] nets, one expected"
}
set clear_low [lindex $shared 0]
if {[llength [load_pins $clear_low]] != 4} {
  error "site_mask: [$clear_low getName] has loads beyond the four field enables: [load_pins $clear_low]"
}
puts "site_mask: shared clear, active low: [$clear_low getName] from [[driver_of $clear_low] getName], loads [load_pins $clear_low]"

# Find the identifier select. Of the top registers, only the identifier has bits set in 31:17,
# at 18, 22, 26, 28 and 30, and a lane's answer reaches every bit. The select is therefore the
# one net within two gates of the data inputs of all five bits and of none of the bits in 31:17
# that the identifier leaves 0.
proc data_cone {bit} {
  set driver [driver_of [pin_net [register u_register_block.reg_rdata\[$bit\]] D]]
  set cone [input_nets $driver]
  foreach net [input_nets $driver] {
    lappend cone {*}[input_nets [driver_of $net]]
  }
  return [lsort -unique $cone]
}
set identifier 0x54444302
set select_candidates {}
set zero_cones {}
for {set bit 17} {$bit < 32} {incr bit} {
  set cone [data_cone $bit]
  if {!(($identifier >> $bit) & 1)} {
    lappend zero_cones {*}$cone
  } elseif {![llength $select_candidates]} {
    set select_candidates $cone
  } else {
    set select_candidates [lmap net $select_candidates {expr {[lsearch -exact $cone $net] >= 0 ? $net : [continue]}}]
  }
}
set select_candidates [lmap net $select_candidates {expr {[lsearch -exact $zero_cones $net] < 0 ? $net : [continue]}}]
if {[llength $select_candidates] != 1} {
  error "site_mask: [llength $select_candidates] nets select the identifier's bits alone, one expected"
}
set identifier_low [lindex $select_candidates 0]
puts "site_mask: identifier read, active low: [$identifier_low getName] from [[driver_of $identifier_low] getName]"

# Bit 0 of the read data comes from an inverter, whose input is the bit inverted
set bit_zero [register u_register_block.reg_rdata\[0\]]
set bit_zero_inverter [driver_of [pin_net $bit_zero D]]
if {![string match sg13g2_inv_* [[$bit_zero_inverter getMaster] getName]]} {
  error "site_mask: reg_rdata\[0\]/D is driven by [[$bit_zero_inverter getMaster] getName], an inverter expected"
}
set bit_zero_low [lindex [input_nets $bit_zero_inverter] 0]
puts "site_mask: read data bit 0 through [$bit_zero_inverter getName] from [$bit_zero_low getName]"

# Count the functional cells with an open output, which the change adds one to
proc open_outputs {} {
  set count 0
  foreach inst [$::block_db getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
set open_before [open_outputs]

# Spares of the register block's own clusters, nearest first
set clusters {register_block register_block2 register_block3 register_block4}
proc spare {kind near} {
  set best ""
  foreach cluster $::clusters {
    set inst [$::block_db findInst spare_${cluster}_$kind]
    if {$inst eq "NULL" || [lsearch -exact $::taken $inst] >= 0} {
      continue
    }
    if {$best eq "" || [distance $inst $near] < [distance $best $near]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "site_mask: no free $kind in the register block's clusters"
  }
  lappend ::taken $best
  puts "site_mask: [$best getName] at [um [distance $best $near]] um from [$near getName]"
  return $best
}
set taken {}

# Open an incremental route before the netlist changes
global_route -start_incremental
set touched [dict create]
set new_nets {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block_db $name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  touch $net
  return $net
}

# Take a spare input off its tie net onto a functional net
proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_*_low* [$tie getName]]} {
    error "site_mask: [$inst getName]/$pin is not on a spare tie net"
  }
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  touch $tie
  $iterm connect $net
  touch $net
  puts "site_mask: [$inst getName]/$pin from [$tie getName] to [$net getName]"
}

proc connect_output {inst pin net} {
  [$inst findITerm $pin] connect $net
  puts "site_mask: [$inst getName]/$pin drives [$net getName]"
}

set moved_cells {}
proc move_load {inst pin net} {
  lappend ::moved_cells [$inst getName]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  puts "site_mask: [$inst getName]/$pin from [$old getName] to [$net getName]"
}

# Invert the shared clear once, beside its driver
set clear_inverter [spare inv1 [driver_of $clear_low]]
set clear [new_net site_mask_clear]
connect_input $clear_inverter A $clear_low
connect_output $clear_inverter Y $clear

# Each field's enable takes the clear only where its bit of the write data is 1
foreach site {0 1 2 3} gate $field_gates {
  set data [pin_net [register u_register_block.request_wdata\[$site\]] Q]
  set mask_gate [spare nand2 $gate]
  set keep [new_net site_mask_keep_$site]
  connect_input $mask_gate A $clear
  connect_input $mask_gate B $data
  connect_output $mask_gate Y $keep
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq $clear_low} {
      move_load $gate [[$iterm getMTerm] getName] $keep
    }
  }
}

# Bit 0 of the identifier: the read data bit is 1 on an identifier read. The AND-OR-invert
# gate's third input stays on its tie net, so that it works as a NAND2.
set identifier_gate [spare a21oi $bit_zero]
set bit_zero_data [new_net site_mask_read_bit_0]
connect_input $identifier_gate A1 $bit_zero_low
connect_input $identifier_gate A2 $identifier_low
connect_output $identifier_gate Y $bit_zero_data
move_load $bit_zero D $bit_zero_data

# The old inverter's output is left open, as a spare's is, so that no wire hangs on its net
set open_net [[$bit_zero_inverter findITerm Y] getNet]
touch $open_net
[$bit_zero_inverter findITerm Y] disconnect
puts "site_mask: [$bit_zero_inverter getName]/Y left open, net [$open_net getName] without pins"

# Route the touched nets again and nothing else
set length_before [dict create]
foreach net [dict values $touched] {
  set wire [$net getWire]
  dict set length_before [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "site_mask: net [$open_net getName] removed, wire [um [dict get $length_before [$open_net getName]]] um before"
dict unset touched [$open_net getName]
odb::dbNet_destroy $open_net
puts "site_mask: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
set used [lsort [lmap inst $taken {$inst getName}]]
puts "site_mask: spares used: $used"
if {$used ne [lsort $::env(ECO_SPARES)]} {
  error "site_mask: the spares found are not the plan's ([lsort $::env(ECO_SPARES)])"
}

# Mark the used spares dont_touch again, as functional cells that no later repair may change
foreach inst $taken {
  $inst setDoNotTouch 1
}
set open_after [open_outputs]
puts "site_mask: functional cells with an open output: $open_before before, $open_after after"
if {$open_after != $open_before + 1} {
  error "site_mask: the change leaves [expr {$open_after - $open_before}] more open outputs, one expected"
}
global_route -end_incremental
detailed_route -output_drc $block_dir/$stage.drc.rpt -verbose 1
check_antennas -report_file $block_dir/$stage.antenna.rpt
save_stage $stage

# Name the used spares and the cells whose pins moved, for the picture, one list element a line
set channel [open $block_dir/$stage.cells w]
foreach name [concat $used [lsort -unique $moved_cells]] {
  puts $channel [list $name]
}
close $channel

# List each touched net with its pins and its wire before and after
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  puts [format "site_mask: net %s, %d pins, wire %s um before, %s um after" $name [llength [$net getITerms]] \
    [um [dict get $length_before $name]] [um [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]]]
}

# Time the changed top on extracted wires, the new paths first
stage_parasitics
set endpoints [concat [lmap gate $field_gates {get_pins [$gate getName]/Y}] [list [get_pins [$bit_zero getName]/D]]]
foreach corner $corners {
  foreach {check min_max} {setup max hold min} {
    set worst 1e9
    foreach end [find_timing_paths -path_delay $min_max -scenes $corner -through $endpoints -group_path_count 100 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e9)}]
    }
    puts [format "site_mask: %s %s through the changed pins: wns %.3f ns" $corner $check $worst]
  }
}
foreach net $new_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      puts [format "site_mask: slew at %s on %s: %.3f ns" $pin [$net getName] [get_property [get_pins $pin] slew_max]]
    }
  }
}
report_checks -through $endpoints -path_delay max -group_path_count 5 -digits 3 > $block_dir/$stage.changed.rpt
report_checks -through $endpoints -path_delay min -group_path_count 5 -digits 3 >> $block_dir/$stage.changed.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $block_dir/$stage.changed.rpt
report_stage $stage
