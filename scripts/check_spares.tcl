# Spare cell check

source [file dirname [info script]]/../flow/lib/common.tcl
source [file dirname [info script]]/spares_plan.tcl

# Open the stage given, or else the latest one built
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage eq ""} {
  set stage [latest_stage $block_dir]
  if {$stage eq ""} {
    set stage none
  }
}
set database $block_dir/$stage.odb
puts "$block spare check on $database"
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_views
read_db $database
read_sdc $::env(FLOW_SDC)

set block_db [ord::get_db_block]
set dbu [expr {double([$block_db getDbUnitsPerMicron])}]
set failures 0

proc check {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc area_of {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
}

proc signal_iterms {inst direction} {
  return [lmap iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    expr {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction ? $iterm : [continue]}
  }]
}

proc some {items} {
  return [expr {[llength $items] ? ", such as [join [lrange $items 0 2] {, }]" : ""}]
}

# Sort the spares into clusters by name, and measure the areas
set kinds [dict keys $spare_mix]
set clusters [dict create]
set unnamed {}
set spare_area 0.0
set cell_area 0.0
set macro_area 0.0
set registers {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[$master getType] ne "CORE_SPACER" && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
  if {![string match spare_* $name]} {
    if {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
      lappend registers $inst
    }
    continue
  }
  set spare_area [expr {$spare_area + [area_of $master]}]
  if {[regexp {^spare_(.+)_([a-z0-9]+)$} $name -> cluster kind] && $kind in $kinds} {
    dict set clusters $cluster $kind $inst
  } else {
    lappend unnamed $name
  }
}
set spare_cells [expr {[llength $unnamed] + [tcl::mathop::+ 0 {*}[lmap {cluster cells} $clusters {dict size $cells}]]}]
if {!$spare_cells} {
  puts "FAIL: no spare cells in $database"
  exit 1
}
check [expr {![llength $unnamed]}] "spare cells outside the naming scheme: [llength $unnamed][some $unnamed]"

# Check each cluster against the mix, and find the centres of the full ones
set centres {}
set incomplete {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set faults {}
  foreach {kind master} $spare_mix {
    if {![dict exists $cells $kind]} {
      lappend faults "no $kind"
    } elseif {[[[dict get $cells $kind] getMaster] getName] ne $master} {
      lappend faults "$kind is [[[dict get $cells $kind] getMaster] getName]"
    }
  }
  set boxes [lmap inst [dict values $cells] {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  puts [format "cluster %s: %d cells, centre (%.1f, %.1f) um, %.1f x %.1f um%s" $cluster [dict size $cells] $x $y \
    [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}] [expr {[llength $faults] ? ", [join $faults {, }]" : ""}]]
  if {[llength $faults]} {
    lappend incomplete $cluster
  } else {
    lappend centres [list $cluster $x $y]
  }
}

# Check the clusters by name and number
set expected [spare_cluster_names $block]
set present [dict keys $clusters]
set missing [lmap name $expected {expr {$name in $present ? [continue] : $name}}]
set extra [lmap name $present {expr {$name in $expected ? [continue] : $name}}]
set grid [llength [lsearch -all -regexp $present {^g[0-9]+$}]]
check [expr {[llength $present] == [llength $expected]}] \
  "clusters: [llength $present] ([expr {[llength $present] - $grid}] unit, $grid grid), plan [llength $expected]"
check [expr {![llength $missing]}] "planned clusters missing: [llength $missing][some $missing]"
check [expr {![llength $extra]}] "clusters beyond the plan: [llength $extra][some $extra]"
check [expr {![llength $incomplete]}] "clusters short of the mix: [llength $incomplete][some $incomplete]"

# Count each master against the plan
set planned [dict create]
foreach {kind master} $spare_mix {
  dict incr planned $master [llength $expected]
}
set counted [dict create]
foreach {cluster cells} $clusters {
  foreach inst [dict values $cells] {
    dict incr counted [[$inst getMaster] getName]
  }
}
set off_plan {}
foreach master [lsort -unique [concat [dict keys $planned] [dict keys $counted]]] {
  set count [expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}]
  set plan [expr {[dict exists $planned $master] ? [dict get $planned $master] : 0}]
  puts "type $master: $count, plan $plan"
  if {$count != $plan} {
    lappend off_plan "$master $count"
  }
}
check [expr {![llength $off_plan]}] "spare cells: $spare_cells, types off the plan: [llength $off_plan][some $off_plan]"

# Check the ties: every logic input on a tie net of its own cluster, driven by that cluster's tie cell
set inputs 0
set floating {}
set untied {}
set outputs {}
set widest 0
set crowded {}
set functional 0
# Spares that a metal-only fix has taken, which it names, are functional cells, judged as such
set used_variable SPARES_USED_$::env(BLOCK)
set used_spares [expr {[info exists ::env($used_variable)] ? $::env($used_variable) : {}}]
set used 0
set used_kinds [dict create]
set idle_used {}
foreach {cluster cells} $clusters {
  set ties [dict create]
  foreach kind {tie0 tie1 tie2 tie3} {
    dict set ties [format $spare_tie_net $cluster [string range $kind 3 end]] spare_${cluster}_$kind
  }
  dict for {kind inst} $cells {
    if {[lsearch -exact $used_spares [$inst getName]] >= 0} {
      incr used
      dict lappend used_kinds $cluster $kind
      # A used spare works as a functional cell: every input on a net, and its output driving one
      foreach iterm [signal_iterms $inst INPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend idle_used "[$inst getName] [[$iterm getMTerm] getName] floating"
        } elseif {[string match spare_*_low* [$net getName]] && ![dict exists $ties [$net getName]]} {
          lappend idle_used "[$inst getName] [[$iterm getMTerm] getName] on another cluster's tie net"
        }
      }
      foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          lappend idle_used "[$inst getName] [[$iterm getMTerm] getName] drives nothing"
        }
      }
      continue
    }
    if {[string match tie* $kind]} {
      set net [[$inst findITerm $spare_tie_pin] getNet]
      if {$net eq "NULL" || [$net getName] ne [format $spare_tie_net $cluster [string range $kind 3 end]]} {
        lappend untied "[$inst getName] $spare_tie_pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
          incr functional
        }
      }
      set widest [expr {max($widest, $loads)}]
      if {$loads > $spare_tie_fanout} {
        lappend crowded "[$net getName] $loads"
      }
      continue
    }
    foreach iterm [signal_iterms $inst INPUT] {
      incr inputs
      set pin "[$inst getName] [[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend floating $pin
      } elseif {![dict exists $ties [$net getName]] || [set driver [$net getFirstOutput]] eq "NULL"
          || [[$driver getInst] getName] ne [dict get $ties [$net getName]]} {
        lappend untied "$pin on [$net getName]"
      }
    }
    foreach iterm [signal_iterms $inst OUTPUT] {
      if {[$iterm getNet] ne "NULL"} {
        lappend outputs "[$inst getName] [[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
      }
    }
  }
}
puts "used spares named by a fix: $used of [llength $used_spares]"
check [expr {$used == [llength $used_spares]}] "used spares named by a fix and found: $used of [llength $used_spares]"
check [expr {![llength $idle_used]}] "used spares not working as functional cells: [llength $idle_used][some $idle_used]"

# Report what is left in each cluster that a fix drew on
foreach cluster [lsort -dictionary [dict keys $used_kinds]] {
  set taken [lsort [dict get $used_kinds $cluster]]
  set left [lmap kind $kinds {expr {$kind in $taken || [string match tie* $kind] ? [continue] : $kind}}]
  puts "cluster $cluster: used [join $taken {, }]; left [llength $left] logic cells: [join $left {, }]"
}
puts "inputs: $inputs, [llength $floating] floating, [llength $untied] off their cluster's tie nets"
puts "ties: widest fanout $widest, limit $spare_tie_fanout, $functional functional loads"
check [expr {![llength $floating]}] "floating spare inputs: [llength $floating][some $floating]"
check [expr {![llength $untied]}] "spare pins off their cluster's tie nets: [llength $untied][some $untied]"
check [expr {![llength $crowded]}] "tie nets over a fanout of $spare_tie_fanout: [llength $crowded][some $crowded]"
check [expr {![llength $outputs]}] "spare outputs on a net: [llength $outputs][some $outputs]"

# Trace the clock nets from the clock ports, through every cell but registers, banks and spares
set queue {}
set sources {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block_db findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend sources [$bterm getName]
      lappend queue [$bterm getNet]
    }
  }
}
set clock_nets [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    } elseif {![$master isSequential]} {
      foreach out [signal_iterms $inst OUTPUT] {
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
set clocked {}
foreach {cluster cells} $clusters {
  foreach inst [dict values $cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $clock_nets [$iterm getNet]]} {
        lappend clocked "[$inst getName] [[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
      }
    }
  }
}
puts "clock nets: [dict size $clock_nets] from [join $sources {, }]"
check [expr {[llength $sources] && ![llength $clocked]}] "spare pins on a clock net: [llength $clocked][some $clocked]"

# Find each register's nearest full cluster
set worst -1.0
set worst_register none
set worst_cluster none
foreach inst $registers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e30
  set nearest_cluster none
  foreach centre $centres {
    lassign $centre cluster cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
    set worst_cluster $nearest_cluster
  }
}
puts [format "distance: %d registers, worst %.1f um from %s to cluster %s" [llength $registers] $worst \
  $worst_register $worst_cluster]
check [expr {[llength $centres] && $worst <= $spare_distance_limit}] \
  [format "worst register distance %.1f um to a full cluster, at most %.0f um" $worst $spare_distance_limit]

# Check the spare area against the standard cells'
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "area: spares %.1f um2, standard cells %.1f um2, %.2f%%" $spare_area $cell_area $share]
check [expr {$share <= $spare_area_limit}] [format "spare area %.2f%% of standard cells, at most %.0f%%" \
  $share $spare_area_limit]

# Check the lane's utilization, spares included
if {$block eq "stats_lane"} {
  set core [$block_db getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  lassign $spare_utilization target tolerance
  set kind [expr {[stage_marked routed] ? "routed" : "an estimate before routing"}]
  puts [format "utilization: cells %.0f um2, banks %.0f um2, core %.0f um2, %.2f%%" $cell_area $macro_area \
    $core_area $utilization]
  check [expr {abs($utilization - $target) <= $tolerance}] [format "utilization %.2f%% (%s), %.0f%% within %.0f" \
    $utilization $kind $target $tolerance]
}

if {$failures} {
  puts "$block spare check: $failures failed"
  exit 1
}
puts "$block spare check passed"
