# Scan stitch by location

source [file dirname [info script]]/common.tcl
open_stage 4_gplace

set block_db [ord::get_db_block]

# Collect the scan flops of each clock net's root
proc clock_root {net} {
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set clock_in [$inst findITerm CLK]
      if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && $clock_in ne "NULL" && [$clock_in getNet] ne "NULL"} {
        return [clock_root [$clock_in getNet]]
      }
      return [$net getName]
    }
  }
  return [$net getName]
}
set domains [dict create]
foreach inst [$block_db getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}

# Flag first synchroniser stages: a flop whose only load is the data pin of a flop on the same clock
proc first_stage {inst} {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    return 0
  }
  set loads [lmap iterm [$q getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength [$q getBTerms]]} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]
    && [[[$load getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
}

# Order flops in a serpentine over bands of rows
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Give each clock domain chains in proportion to its flops, at most the limit on any chain
set total 0
set shares [dict create]
dict for {root flops} $domains {
  set count [llength $flops]
  incr total $count
  dict set shares $root [expr {int(ceil(double($count) / $scan_chain_limit))}]
}
set needed [tcl::mathop::+ {*}[dict values $shares]]
if {$needed > $scan_chains} {
  error "$total flops in [dict size $domains] clock domains need $needed chains of $scan_chain_limit, more than $scan_chains"
}
for {} {$needed < $scan_chains} {incr needed} {
  set fullest {}
  set most 0.0
  dict for {root flops} $domains {
    set per_chain [expr {double([llength $flops]) / [dict get $shares $root]}]
    if {$per_chain > $most} {
      set most $per_chain
      set fullest $root
    }
  }
  dict incr shares $fullest
}

# Take the scan ports that nothing inside uses yet, since chains of hardened blocks pass through others
set ports {}
foreach bterm [$block_db getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
if {[llength $ports] != $scan_chains} {
  error "[llength $ports] free scan inputs ([join $ports { }]) for $scan_chains chains"
}

# Cut each domain's serpentine into its chains
set band [expr {round(50.0 * [$block_db getDbUnitsPerMicron])}]
set chains {}
foreach root [lsort [dict keys $domains]] {
  set ordered [serpentine [dict get $domains $root] $band]
  set share [dict get $shares $root]
  set per_chain [expr {int(ceil(double([llength $ordered]) / $share))}]
  for {set part 0} {$part < $share} {incr part} {
    lappend chains [list $root [lrange $ordered [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]]
  }
}

# Give each flop a net on Q
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $q connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
foreach port $ports entry $chains {
  lassign $entry root members

  # Keep a first synchroniser stage off the chain's end
  if {[first_stage [lindex $members end]]} {
    set index [lindex [lsearch -all -exact [lmap inst $members {first_stage $inst}] 0] end]
    set members [linsert [lreplace $members $index $index] end [lindex $members $index]]
  }

  set scan_in [$block_db findBTerm "scan_in\[$port\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block_db "scan_in\[$port\]"]
    $scan_in connect $previous
  }
  set wire 0
  set last_place {}
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data connect $previous
    set previous [q_net $inst]
    set place [$inst getLocation]
    if {[llength $last_place]} {
      incr wire [expr {abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
    }
    set last_place $place
  }

  # Drive scan_out from the last flop, and drop the tie cell that held it low
  set scan_out [$block_db findBTerm "scan_out\[$port\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads [lmap iterm [$old getITerms] {
      expr {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
    }]
    if {![llength $loads]} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous
  puts [format "scan chain %d: %s, %d flops, %.0f um between flops, %s to %s" $port $root [llength $members] \
    [expr {$wire / double([$block_db getDbUnitsPerMicron])}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
save_stage 5_stitch
