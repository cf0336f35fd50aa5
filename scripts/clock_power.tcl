# Clock network power of a layout stage

# Open the stage at the typical corner, on the wires that the stage has
source [file dirname [info script]]/../flow/lib/common.tcl
set stage $::env(CLOCK_STAGE)
open_stage $stage typ
set block_db [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[stage_marked globally_routed] && ![stage_marked routed]} {
  read_guides $block_dir/9_groute.guide
}
stage_parasitics

# Read each gate's activity from the workload table
set gate_activity [dict create]
set channel [open $::env(CLOCK_ACTIVITY) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 8} {
    error "$::env(CLOCK_ACTIVITY): unparsed line: $line"
  }
  lassign $line level gate
  if {$level eq $block} {
    dict set gate_activity $gate [lrange $line 2 end]
  }
}
close $channel

# Give each gate's whole gated branch its activity, down through buffers to the next gate or register.
# The timer would otherwise give every clock net the clock's own rate.
proc is_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc branch_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock] || [[$inst getMaster] isSequential] || [is_gate $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[branch_pins [$output getNet]]
      }
    }
  }
  return $pins
}

set gates 0
set missing {}
foreach inst [$block_db getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $gate_activity $name]} {
    lappend missing $name
    continue
  }
  foreach pin {GCLK GATE SCE} {density duty} [dict get $gate_activity $name] {
    if {$pin eq "GCLK"} {
      set pins [branch_pins [[$inst findITerm GCLK] getNet]]
    } else {
      set pins [get_pins [$inst getName]/$pin]
    }
    set_power_activity -pins $pins -density $density -duty $duty
  }
  incr gates
}
if {[llength $missing]} {
  error "[llength $missing] clock gates have no activity in $::env(CLOCK_ACTIVITY), such as [lindex $missing 0]"
}

# Sum the cells that drive only clock pins, as report_power groups them, by master
set scene [sta::cmd_scene]
set masters [dict create]
set trees [dict create]
set total 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set clock 1
  set drives 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set drives 1
      if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
        set clock 0
      }
    }
  }
  if {!$drives || !$clock} {
    continue
  }
  lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage watts
  dict update masters [$master getName] entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0}}] count sum inside
    set entry [list [incr count] [expr {$sum + $watts}] [expr {$inside + $internal}]]
  }
  set total [expr {$total + $watts}]

  # Count the cell under each clock that reaches it
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
      set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] clocks] {
        get_full_name $clock
      }]]
    }
  }
  dict update trees [expr {[llength $clocks] ? [join $clocks +] : "none"}] entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
    set entry [list [incr count] [expr {$sum + $watts}]]
  }
}

# Find the slowest clock edge at the registers and at the gates, which sign-off holds to 150 ps at
# this corner at the registers
set slews [dict create registers {0.0 none} gates {0.0 none}]
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[is_gate $inst]} {
    set kind gates
  } elseif {[string match sg13g2_sdf* [$master getName]]} {
    set kind registers
  } else {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set slew [get_property $pin slew_max]
  if {$slew > [lindex [dict get $slews $kind] 0]} {
    dict set slews $kind [list $slew [get_full_name $pin]]
  }
}

# Write the report
set report [open $block_dir/$stage.clock_power.rpt w]
puts $report "$block $stage: clock network power at the typical corner, $gates gates given the workload's activity"
dict for {name entry} [lsort -stride 2 -index 0 $masters] {
  lassign $entry count sum inside
  puts $report [format "  %-16s %6d cells %9.4f mW, %9.4f mW of it internal" $name $count [expr {1e3 * $sum}] \
    [expr {1e3 * $inside}]]
}
dict for {name entry} [lsort -stride 2 -index 0 $trees] {
  lassign $entry count sum
  puts $report [format "  %-16s %6d cells %9.4f mW" $name $count [expr {1e3 * $sum}]]
}
dict for {kind worst} $slews {
  puts $report [format "  slowest clock edge at the %s: %.1f ps at %s" $kind [expr {1e3 * [lindex $worst 0]}] [lindex $worst 1]]
}
set line [format "%s %s clock power: %.4f mW in %d cells" $block $stage [expr {1e3 * $total}] \
  [tcl::mathop::+ {*}[lmap entry [dict values $masters] {lindex $entry 0}]]]
puts $report $line
close $report
puts $line
