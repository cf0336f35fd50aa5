# Statistics lane clock tree

source $flow_dir/lib/clock_tree.tcl
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set tree_cells {}

# Count the clock gates, so that a copy of the root gate or of a leaf gate shows
set gates_before [llength [instances_of sg13g2_slgcp_1]]

# Put the root gate beside the clock pin, so that the port drives it directly, and the top of the
# lane tree beside it. The tool's tree builder put two buffers ahead of the root gate and four
# levels below it.
set root [$block_db findInst $root_gate]
if {$root eq "NULL"} {
  error "root clock gate $root_gate is gone"
}
set port_net [$block_db findNet core_clk]
lassign [centre_of [$port_net getBTerms]] pin_x pin_y
$root setLocation $pin_x $pin_y
set lane_net [[$root findITerm GCLK] getNet]
set top [build_tree clock_lane $lane_net]
$top setLocation [expr {$pin_x + [[$root getMaster] getWidth]}] $pin_y

# Build the registers ahead of the root gate a tree of their own. They compute its enable and
# include port registers, whose clock must stay near the mean.
set early_net [odb::dbNet_create $block_db clock_early_net]
$early_net setSigType CLOCK
foreach load [net_loads $port_net] {
  if {[$load getInst] ne $root} {
    $load disconnect
    $load connect $early_net
  }
}
set early_top [build_tree clock_early $early_net]
[input_of $early_top] disconnect
[input_of $early_top] connect $port_net
odb::dbNet_destroy $early_net

# Delay the early tree one buffer at a time until it reaches the lane tree's mean
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_pins [register_pins $lane_net]
set early_pins [register_pins [output_net $early_top]]
set stages 0
while {[mean_arrival $early_pins] < [mean_arrival $lane_pins] - $clock_early_window && $stages < 12} {
  set input [input_of $early_top]
  lassign [centre_of [list $early_top]] x y
  clock_cell $clock_flop_buffer clock_early_delay_$stages [$input getNet] [list $input] $x $y
  estimate_parasitics -placement
  incr stages
}
puts [format "lane clock: %d registers ahead of the root gate, %d delay stages, mean %.3f ns against %.3f ns" \
  [llength $early_pins] $stages [mean_arrival $early_pins] [mean_arrival $lane_pins]]

# Clock the column check's sums and the banks late
# The check runs 14 to 24 cells from a bank's read data registers, which lie along the bank's pin
# edge, to the sums, which lie between the strips and are clocked about 0.4 ns sooner. The sums'
# own paths onward keep over 1.5 ns. The read-modify-write loop runs from a bank's read access to
# its read data registers and back through the adders to its data pins, and its two halves
# together keep only about 0.1 ns at the slow corner, so the bank's clock goes late by one
# buffer to split that between them. Buffers ahead of each leaf gate, or ahead of the pin where no
# leaf gate clocks it, give the delay, and hold repair pads the short paths that it costs.
set delayed_gates [dict create]
set delayed_pins [dict create]
foreach {pattern stages} $late_clock_pins {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match [file dirname $pattern] [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm [file tail $pattern]]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    while {$driver ne "NULL" && ![string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[input_of [$driver getInst]] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [[$driver getInst] getName] ne $root_gate} {
      dict set delayed_gates [$driver getInst] $stages
    } else {
      dict set delayed_pins $clock_pin $stages
    }
  }
}
dict for {gate stages} $delayed_gates {
  dict set delayed_pins [$gate findITerm CLK] $stages
}
dict for {clock_pin stages} $delayed_pins {
  set inst [$clock_pin getInst]
  lassign [centre_of [list $clock_pin]] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    clock_cell $clock_flop_buffer clock_late_[$inst getId]_$stage [$clock_pin getNet] [list $clock_pin] $x $y
  }
}
puts "lane clock: [dict size $delayed_pins] clock pins of the column check's sums and the banks clocked late"

# Legalise the new cells, and keep repair from resizing or moving what was built here
detailed_placement
foreach inst $tree_cells {
  set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_cells $root_gate]

# Check that the tree left the clock gates as they were
set gates_after [llength [instances_of sg13g2_slgcp_1]]
if {$gates_after != $gates_before} {
  error "the tree changed the clock gates from $gates_before to $gates_after"
}
puts [format "lane clock: root gate %s at %.1f %.1f um, %d tree cells" $root_gate [expr {$pin_x / double($dbu)}] \
  [expr {$pin_y / double($dbu)}] [llength $tree_cells]]
