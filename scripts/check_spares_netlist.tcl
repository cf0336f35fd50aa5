# Spare cell check on a routed netlist

source [file dirname [info script]]/spares_plan.tcl

lassign $argv level netlist
puts "$level netlist spare check on $netlist"
if {![file exists $netlist]} {
  puts "FAIL: no netlist $netlist"
  exit 1
}
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices "\\mmodule\\s+$level\\s*\\(" $text start]} {
  puts "FAIL: no module $level in $netlist"
  exit 1
}
set body [string range $text [lindex $start 0] [expr {[string first endmodule $text [lindex $start 0]] - 1}]]

set failures 0

proc check {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc some {items} {
  return [expr {[llength $items] ? ", such as [join [lrange $items 0 2] {, }]" : ""}]
}

# Read the spare instances, and every other pin on a spare net
set kinds [dict keys $spare_mix]
set clusters [dict create]
set unnamed {}
set net_pins [dict create]
foreach statement [split $body ";"] {
  if {[string first spare_ $statement] < 0} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> master name connections]
      || $master in {module wire input output inout assign}} {
    continue
  }
  set pins [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
    set net [string trim $net]
    dict set pins $pin $net
    if {[string match spare_* $net]} {
      dict lappend net_pins $net "$name $pin"
    }
  }
  if {![string match spare_* $name]} {
    continue
  }
  if {[regexp {^spare_(.+)_([a-z0-9]+)$} $name -> cluster kind] && $kind in $kinds} {
    dict set clusters $cluster $kind [list $master $pins]
  } else {
    lappend unnamed $name
  }
}
set spare_cells [expr {[llength $unnamed] + [tcl::mathop::+ 0 {*}[lmap {cluster cells} $clusters {dict size $cells}]]}]
if {!$spare_cells} {
  puts "FAIL: no spare cells in $level"
  exit 1
}
check [expr {![llength $unnamed]}] "spare cells outside the naming scheme: [llength $unnamed][some $unnamed]"

# Check each cluster against the mix
set incomplete {}
set counted [dict create]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set faults {}
  foreach {kind master} $spare_mix {
    if {![dict exists $cells $kind]} {
      lappend faults "no $kind"
    } elseif {[lindex [dict get $cells $kind] 0] ne $master} {
      lappend faults "$kind is [lindex [dict get $cells $kind] 0]"
    }
  }
  foreach cell [dict values $cells] {
    dict incr counted [lindex $cell 0]
  }
  puts "cluster $cluster: [dict size $cells] cells[expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"
  if {[llength $faults]} {
    lappend incomplete $cluster
  }
}

# Check the clusters by name and number, and each master's count
set expected [spare_cluster_names $level]
set present [dict keys $clusters]
set missing [lmap name $expected {expr {$name in $present ? [continue] : $name}}]
set extra [lmap name $present {expr {$name in $expected ? [continue] : $name}}]
check [expr {[llength $present] == [llength $expected]}] "clusters: [llength $present], plan [llength $expected]"
check [expr {![llength $missing]}] "planned clusters missing: [llength $missing][some $missing]"
check [expr {![llength $extra]}] "clusters beyond the plan: [llength $extra][some $extra]"
check [expr {![llength $incomplete]}] "clusters short of the mix: [llength $incomplete][some $incomplete]"

set planned [dict create]
foreach {kind master} $spare_mix {
  dict incr planned $master [llength $expected]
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

# Check the ties and the open outputs. Spares that a metal-only fix has taken, which it names,
# are functional cells and judged as such.
set used_variable SPARES_USED_$level
set used_spares [expr {[info exists ::env($used_variable)] ? $::env($used_variable) : {}}]
set used 0
set idle_used {}
set inputs 0
set floating {}
set untied {}
set outputs {}
set crowded {}
set widest 0
foreach {cluster cells} $clusters {
  set ties [dict create]
  foreach kind {tie0 tie1 tie2 tie3} {
    dict set ties [format $spare_tie_net $cluster [string range $kind 3 end]] spare_${cluster}_$kind
  }
  dict for {kind cell} $cells {
    lassign $cell master pins
    set name spare_${cluster}_$kind
    if {$name in $used_spares} {
      incr used
      set input_pins [expr {[dict exists $spare_inputs $master] ? [dict get $spare_inputs $master] : {}}]
      foreach pin $input_pins {
        if {![dict exists $pins $pin] || [dict get $pins $pin] eq ""} {
          lappend idle_used "$name $pin floating"
        }
      }
      if {![llength [lmap pin [dict keys $pins] {expr {$pin ni $input_pins && [dict get $pins $pin] ne "" ? $pin : [continue]}}]]} {
        lappend idle_used "$name drives nothing"
      }
      continue
    }
    if {[string match tie* $kind]} {
      set net [expr {[dict exists $pins $spare_tie_pin] ? [dict get $pins $spare_tie_pin] : ""}]
      if {$net ne [format $spare_tie_net $cluster [string range $kind 3 end]]} {
        lappend untied "$name $spare_tie_pin on [expr {$net eq "" ? "no net" : $net}]"
        continue
      }
      set loads [expr {[llength [dict get $net_pins $net]] - 1}]
      set widest [expr {max($widest, $loads)}]
      if {$loads > $spare_tie_fanout} {
        lappend crowded "$net $loads"
      }
      continue
    }
    set input_pins [expr {[dict exists $spare_inputs $master] ? [dict get $spare_inputs $master] : {}}]
    foreach pin $input_pins {
      incr inputs
      set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
      if {$net eq ""} {
        lappend floating "$name $pin"
      } elseif {![dict exists $ties $net] || "[dict get $ties $net] $spare_tie_pin" ni [dict get $net_pins $net]} {
        lappend untied "$name $pin on $net"
      }
    }
    dict for {pin net} $pins {
      if {$pin ni $input_pins && $net ne ""} {
        lappend outputs "$name $pin on $net"
      }
    }
  }
}
puts "inputs: $inputs, [llength $floating] floating, [llength $untied] off their cluster's tie nets"
puts "ties: widest fanout $widest, limit $spare_tie_fanout"
check [expr {![llength $floating]}] "floating spare inputs: [llength $floating][some $floating]"
check [expr {![llength $untied]}] "spare pins off their cluster's tie nets: [llength $untied][some $untied]"
check [expr {![llength $crowded]}] "tie nets over a fanout of $spare_tie_fanout: [llength $crowded][some $crowded]"
check [expr {![llength $outputs]}] "spare outputs on a net: [llength $outputs][some $outputs]"
puts "used spares named by a fix: $used of [llength $used_spares]"
check [expr {$used == [llength $used_spares]}] "used spares named by a fix and found: $used of [llength $used_spares]"
check [expr {![llength $idle_used]}] "used spares not working as functional cells: [llength $idle_used][some $idle_used]"

if {$failures} {
  puts "$level netlist spare check: $failures failed"
  exit 1
}
puts "$level netlist spare check passed"
