# Static IR drop of one level on its routed database

set workload $::env(DROP_WORKLOAD)
set level $::env(DROP_LEVEL)
set work $::env(DROP_WORK)
set supply_volts 1.2
set rail_volts [dict create VDD $supply_volts VSS 0.0]
read_db $::env(DROP_DB)
set block [ord::get_db_block]

# Give every layer the kit's resistance from the technology LEF, as sign-off does. The flow's wire
# estimates write their own values into the database's routing layers (Metal1 ten times the kit's),
# which put the worst drop two to four times above sign-off's (run 20).
set channel [open $::env(TECH_LEF) r]
set layer ""
set kit [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set kit $layer $ohms
  }
}
close $channel
set routing 0
foreach tech_layer [[ord::get_db_tech] getLayers] {
  set name [$tech_layer getName]
  if {[$tech_layer getType] eq "ROUTING"} {
    if {![dict exists $kit $name]} {
      error "$::env(TECH_LEF) gives $name no resistance"
    }
    incr routing
  }
  if {[dict exists $kit $name]} {
    $tech_layer setResistance [dict get $kit $name]
  }
}
puts "drop: $routing routing layers and [expr {[dict size $kit] - $routing}] cut layers at the kit's resistance"

# Read the cell powers of the workload
# The lane takes the cells of the workload's busiest lane instance. The top takes its own cells,
# and each lane instance the sum of its cells, since the lane's abstract has no power.
set channel [open $::env(DROP_CELLS) r]
gets $channel line
set busiest [lindex $line 1]
set powers [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line " "] owner name watts
  if {$level eq "lane" && $owner eq $busiest} {
    dict set powers $name $watts
  } elseif {$level eq "top" && ($owner eq "top" || ($owner eq "level" && [string match u_lane* $name]))} {
    dict set powers $name $watts
  }
}
close $channel

# Give every instance its power, and physical cells none
# The database keeps the escapes of bracketed names and the power run writes them without, so names
# are compared with the backslashes taken out.
set total 0.0
set matched 0
foreach instance [$block getInsts] {
  set name [string map {\\ {}} [$instance getName]]
  set watts 0.0
  if {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
    incr matched
  }
  set_pdnsim_inst_power -inst [$instance getName] -power $watts
  set total [expr {$total + $watts}]
}
set missing [expr {[dict size $powers] - $matched}]
puts [format "drop: %s %s, %.4f mW on %d instances" $workload $level [expr {1e3 * $total}] $matched]
if {$missing} {
  error "$missing cells of the power run are not in [$block getName]"
}

# Write the top's taps as sources, one file a rail
# The chip's TopMetal2 taps land on the TopMetal1 edge buses, so each source is a square of the bus
# width, which the solver places on the grid's top layer, TopMetal1.
set sources [dict create]
if {$level eq "top"} {
  set channel [open $::env(DROP_TAPS) r]
  set config [read $channel]
  close $channel
  dict for {net volts} $rail_volts {
    if {![regexp -line "^sources\\.$net = (.*)\$" $config -> points]} {
      error "$::env(DROP_TAPS) lists no sources of $net"
    }
    set taps [regexp -all -inline {\["TopMetal1", ([0-9.]+), ([0-9.]+)\]} $points]
    if {[llength $taps] != 18} {
      error "$::env(DROP_TAPS) lists [expr {[llength $taps] / 3}] TopMetal1 taps of $net, not 6"
    }
    dict set sources $net $work/$net.vsrc
    set channel [open $work/$net.vsrc w]
    foreach {match x y} $taps {
      puts $channel "$x, $y, $::env(DROP_TAP_SIZE), $volts"
    }
    close $channel
  }
}

# Analyze each rail
set report [open $::env(DROP_REPORT) w]
puts $report [format "drop %s %s on %s, busiest lane %s, %.4f mW" $workload $level [$block getName] $busiest \
  [expr {1e3 * $total}]]
dict for {net volts} $rail_volts {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages $work/$workload.$level.$net.csv
  if {[dict exists $sources $net]} {
    puts $report "$net sources: the six taps of $::env(DROP_TAPS), $::env(DROP_TAP_SIZE) um squares"
    analyze_power_grid -net $net -voltage_file $voltages -vsrc [dict get $sources $net]
  } else {
    puts $report "$net sources: the lane's pins, its full-height TopMetal1 straps, which the top's straps cover end to end"
    analyze_power_grid -net $net -voltage_file $voltages -fed_at_ports
  }

  # Find the worst instance pin
  set worst 0.0
  set where ""
  set pins 0
  set channel [open $voltages r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance pin layer x y voltage
    incr pins
    if {abs($voltage - $volts) > $worst} {
      set worst [expr {abs($voltage - $volts)}]
      set where "$instance ($x, $y)"
    }
  }
  close $channel
  if {!$pins} {
    error "$voltages holds no pin voltages"
  }
  set line [format "drop %s %s %s %.4f %% %.3f mV at %s" $workload $level $net \
    [expr {100.0 * $worst / $supply_volts}] [expr {1e3 * $worst}] $where]
  puts $report $line
  puts $line
}
puts $report "estimate: each memory's current enters at the Metal4 supply stripes of its abstract, and its own grid\
  below them is not in the database, so the drop inside the memories is left out"
close $report
