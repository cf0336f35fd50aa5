# Scan check

source [file dirname [info script]]/../flow/lib/common.tcl

# Open the stage given, or else the latest one built
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage eq ""} {
  set stage [latest_stage $block_dir]
  if {$stage eq ""} {
    error "no database of $block in $block_dir"
  }
}
read_db $block_dir/$stage.odb
puts "$block scan check on $stage"

set block_db [ord::get_db_block]
set failures 0

# Specification limit
set chain_limit 1000

# First stages of the two-stage synchronisers, whose wrappers are all instantiated as u_sync
set first_stage_pattern {*u_sync.stage1*}

# Kit limit on fanout, from the first slow Liberty file
set liberty [open [lindex $::env(SLOW_LIBS) 0]]
set max_fanout ""
while {[gets $liberty line] >= 0} {
  if {[regexp {default_max_fanout\s*:\s*([0-9.]+)} $line -> max_fanout]} {
    break
  }
}
close $liberty
if {$max_fanout eq ""} {
  error "no default_max_fanout in [lindex $::env(SLOW_LIBS) 0]"
}

proc check {passed text} {
  puts "[expr {$passed ? "ok  " : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}

# Cells that pass one signal through: buffers, inverters and delay cells
proc pass_through {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst]}]
}

# Nets reached from a net through pass-through cells, with their polarity
proc fanout_nets {net {inverted 0}} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![pass_through $inst]} {
      continue
    }
    set out [[signal_pin $inst OUTPUT] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set flips [string match *inv* [[$inst getMaster] getName]]
    lappend found {*}[fanout_nets $out [expr {$inverted ^ $flips}]]
  }
  return $found
}

# Clock port behind a clock pin, through pass-through cells and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[pass_through $inst]} {
      set net [[signal_pin $inst INPUT] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "undriven"
}

# Spare flops and clock gates whose clock pin is off the clock, which no chain may hold
proc set_aside {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 1
  }
  set source [clock_source [$clock getNet]]
  return [expr {[[ord::get_db_block] findBTerm $source] eq "NULL"}]
}

# Follow each chain from its scan input, through flops and any hardened block's own chain
set chained {}
set chain_ports [lsort -dictionary [lmap bterm [$block_db getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $chain_ports {
  set index [string range $port 8 end-1]
  set net [[$block_db findBTerm $port] getNet]
  set flops {}
  set domains {}
  set through {}
  set end ""
  while {$net ne "NULL" && [llength $flops] <= [llength [$block_db getInsts]]} {
    set next ""
    foreach entry [fanout_nets $net] {
      lassign $entry reached inverted
      foreach bterm [$reached getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          set end [$bterm getName]
        }
      }
      foreach iterm [$reached getITerms] {
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$name eq "SCD" && [is_flop $inst]} {
          set next [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $name -> pin]} {
          set next [list block $inst $pin]
        }
      }
    }
    if {$next eq "" || $end ne ""} {
      break
    }
    if {[lindex $next 0] eq "block"} {
      lassign $next - inst pin
      lappend through "[$inst getName] chain $pin"
      set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
      continue
    }
    set inst [lindex $next 1]
    if {$inst in $flops} {
      break
    }
    lappend flops $inst
    lappend domains [clock_source [[$inst findITerm CLK] getNet]]
    set net [[$inst findITerm Q] getNet]
  }
  lappend chained {*}$flops
  set domains [lsort -unique $domains]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
  puts [format "chain %s: %d flops, clocks %s, through %s, last %s, ends at %s" $index [llength $flops] \
    [expr {[llength $domains] ? [join $domains ,] : "none"}] [expr {[llength $through] ? [join $through ,] : "no block"}] \
    $last [expr {$end eq "" ? "nothing" : $end}]]
  check [expr {$end eq "scan_out\[$index\]"}] "chain $index ends at its own port scan_out\[$index\]"
  check [expr {[llength $flops] <= $chain_limit}] "chain $index holds [llength $flops] flops, at most $chain_limit"
  check [expr {[llength $domains] <= 1}] "chain $index keeps to one clock domain"
  check [expr {![string match $first_stage_pattern $last]}] "chain $index does not end on a synchroniser's first stage"
}

# Check that every flop is on exactly one chain
set flops {}
set spare_flops 0
foreach inst [$block_db getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  if {[set_aside $inst]} {
    incr spare_flops
  } else {
    lappend flops $inst
  }
}
puts "$block: $spare_flops spare flops set aside, their clock pin off the clock"
set once [lsort -unique $chained]
check [expr {[llength $once] == [llength $chained]}] "no flop on two chains"
check [expr {[llength $once] == [llength $flops]}] "[llength $once] of [llength $flops] flops on a chain"
foreach inst $once {
  set on_chain($inst) 1
}
set unchained [lmap inst $flops {expr {[info exists on_chain($inst)] ? [continue] : [$inst getName]}}]
if {[llength $unchained]} {
  puts "unchained flops: [llength $unchained], such as [lrange $unchained 0 2]"
}

# Check the scan_en tree: every scan enable pin in its own polarity, no net beyond the kit's fanout
set scan_enable [$block_db findNet scan_en]
set buffers 0
set widest 0
set reached 0
set inverted_loads {}
foreach entry [fanout_nets $scan_enable] {
  lassign $entry net inverted
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[pass_through $inst]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      incr reached
      if {$inverted} {
        lappend inverted_loads [$inst getName]
      }
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
set enables 0
set spare_enables 0
foreach inst [$block_db getInsts] {
  if {[$inst findITerm SCE] eq "NULL"} {
    continue
  }
  if {[set_aside $inst]} {
    incr spare_enables
  } else {
    incr enables
  }
}
puts "$block: $spare_enables spare scan enable pins set aside"
puts "scan_en tree: $buffers buffers and inverters, widest fanout $widest"
check [expr {$widest <= $max_fanout}] "scan_en tree fanout $widest, at most $max_fanout"
check [expr {$reached == $enables && ![llength $inverted_loads]}] \
  "scan_en reaches $reached of $enables scan enable pins, [llength $inverted_loads] inverted [lrange $inverted_loads 0 2]"

if {$failures} {
  error "$block scan check: $failures failed"
}
puts "$block scan check passed"
