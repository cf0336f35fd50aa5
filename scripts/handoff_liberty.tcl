# Liberty view against the routed netlist at the ports

set block $::env(LIBERTY_BLOCK)
set corner $::env(LIBERTY_CORNER)
set view $::env(LIBERTY_VIEW)
set folder $::env(LIBERTY_LEVEL_DIR)
set prefix $::env(LIBERTY_PREFIX)
set check [dict get {slow setup fast hold} $corner]
set min_max [dict get {setup max hold min} $check]
# Allow 10 ps of optimism, about four times the largest seen on a clean view, for the interpolation
# in the view's tables
set tolerance 0.010
set held {test_mode scan_en}
puts "$block $corner: $check slack at the ports, $view"

# Worst slack of the paths from each input and to each output, or untimed. Count a port as timed only
# where a path starts or ends at it, because the pin slack of an unconnected input reads as minus its
# input delay.
proc port_slacks {min_max skip} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skip} {
      continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst untimed
    foreach path [find_timing_paths $side $port -path_delay $min_max] {
      set slack [get_property $path slack]
      set worst [expr {$worst eq "untimed" ? $slack : min($worst, $slack)}]
    }
    dict set slacks $name $worst
  }
  return $slacks
}

proc write_slacks {file slacks} {
  set channel [open $file w]
  dict for {name slack} $slacks {
    puts $channel "$name $slack"
  }
  close $channel
}

# Port group: reset, or the name up to its first underscore
proc port_group {name} {
  if {[string match *_rst_n $name]} {
    return reset
  }
  return [lindex [split $name _] 0]
}

if {$view eq "netlist"} {
  # Link the routed netlist with its parasitics
  foreach lib $::env(LIBERTY_LIBS) {
    read_liberty $lib
  }
  read_verilog $folder/$block.v
  link_design $block
  read_spef $folder/${block}_$corner.spef

  # Chip-level clocks, drive and load. The constraints carry no derate, because the view's check arcs
  # would take none of it and the netlist's registers would.
  set clocks [dict get {
    stats_lane {core_clk {7.518 0.226 core_rst_n}}
    concentrator {core_clk {7.518 0.226 core_rst_n} rx_clk {15.037 0.452 rx_rst_n}}
  } $block]
  set sdc [list "# [string totitle [string map {_ " "} $block]] at the chip, $corner corner" "" "# Clocks"]
  dict for {clock settings} $clocks {
    lassign $settings period setup
    lappend sdc "create_clock -name $clock -period $period \[get_ports $clock\]" \
      "set_clock_uncertainty -setup $setup \[get_clocks $clock\]"
  }
  lappend sdc "set_clock_uncertainty -hold 0.050 \[all_clocks\]" "set_propagated_clock \[all_clocks\]"
  if {[dict size $clocks] > 1} {
    lappend sdc "set_clock_groups -asynchronous [join [lmap clock [dict keys $clocks] {format {-group %s} $clock}]]"
  }
  lappend sdc "" "# Port drive and load" "set_driving_cell -lib_cell sg13g2_buf_2 -pin X \[all_inputs\]" \
    "set_load 0.020 \[all_outputs\]"
  eval [join $sdc "\n"]

  # Measure the mean clock arrival at the level's own rising-edge registers, midway between early and late
  set arrival {}
  dict for {clock settings} $clocks {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
      }
      set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
      incr count
    }
    dict set arrival $clock [format %.4f [expr {$sum / $count}]]
    puts "$block $corner: $clock mean arrival [dict get $arrival $clock] ns over $count registers"
  }

  # Time the resets from the clock edge with hold cut, as the views were written
  lappend sdc "" "# Test controls and resets" "set_case_analysis 0 \[get_ports {$held}\]"
  dict for {clock settings} $clocks {
    set reset [lindex $settings 2]
    lappend sdc "set_input_delay 0.0 -clock $clock \[get_ports $reset\]" "set_false_path -hold -from \[get_ports $reset\]"
  }

  # Port budgets: group, clock, reference, budget, inputs, outputs
  # Chains 0 to 19 hold core_clk flip-flops and chains 20 to 23 rx_clk ones
  set core_in {}
  set core_out {}
  set rx_in {}
  set rx_out {}
  for {set chain 0} {$chain < 24} {incr chain} {
    set domain [expr {$chain < 20 ? "core" : "rx"}]
    lappend ${domain}_in "scan_in\[$chain\]"
    lappend ${domain}_out "scan_out\[$chain\]"
  }
  set budgets [dict get [list \
    stats_lane {
      {{Interface ports} core_clk mean 5.0 {pix_* step_* cfg_* scan_in*} {pix_* verdict_* cfg_* scan_out*}}
    } \
    concentrator [list \
      {{Receive port} rx_clk mean 6.8 {rx_data* rx_valid*} {}} \
      {{Register port} core_clk mean 3.0 reg_* reg_*} \
      {{Sequencer port} core_clk pin 4.9 seq_* seq_*} \
      [list {Scan ports of core_clk chains} core_clk mean 5.0 $core_in $core_out] \
      [list {Scan ports of rx_clk chains} rx_clk mean 5.0 $rx_in $rx_out]]] $block]
  foreach budget $budgets {
    lassign $budget title clock reference limit inputs outputs
    set offset [expr {$reference eq "mean" ? [dict get $arrival $clock] : 0.0}]
    if {$reference eq "mean"} {
      lappend sdc "" "# $title, $limit ns against the mean $clock arrival of $offset ns"
    } else {
      lappend sdc "" "# $title, $limit ns against the $clock pin"
    }
    if {[llength $inputs]} {
      set ports "\[get_ports -filter \"direction == input\" {[join $inputs]}\]"
      lappend sdc [format "set_input_delay -clock %s -max %.4f %s" $clock [expr {$limit + $offset}] $ports] \
        [format "set_input_delay -clock %s -min %.4f %s" $clock $offset $ports]
    }
    if {[llength $outputs]} {
      set ports "\[get_ports -filter \"direction == output\" {[join $outputs]}\]"
      lappend sdc [format "set_output_delay -clock %s -max %.4f %s" $clock [expr {$limit - $offset}] $ports] \
        [format "set_output_delay -clock %s -min %.4f %s" $clock [expr {$offset ? -$offset : 0.0}] $ports]
    }
  }

  # Write the chip constraints and time the netlist with them
  set channel [open $prefix.chip.sdc w]
  puts $channel [join $sdc "\n"]
  close $channel
  puts "$block $corner: wrote [file tail $prefix.chip.sdc]"
  read_sdc $prefix.chip.sdc
  write_slacks $prefix.netlist.txt [port_slacks $min_max [concat $held [dict keys $clocks]]]
  report_checks -path_delay $min_max -format end -group_path_count 1000 -digits 4 > $prefix.netlist_ends.rpt
  puts "$block $corner: netlist timed"
  exit 0
}

# Write a wrapper with the view as its one cell and a wire a port
set channel [open $folder/$block.v]
set header {}
while {[gets $channel line] >= 0} {
  if {[string match module* [string trim $line]]} {
    continue
  } elseif {[regexp {^\s*(input|output|inout)\s} $line]} {
    lappend header $line
  } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $channel
set names [lmap line $header {string trim [lindex [split [string trim $line] " "] end] ";"}]
set wrapper [open $prefix.chip.v w]
puts $wrapper "module chip ([join $names {, }]);"
foreach line $header {
  puts $wrapper $line
}
puts $wrapper "  $block u_$block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Time the view with the constraints the netlist was timed with
foreach lib $::env(LIBERTY_LIBS) {
  read_liberty $lib
}
read_verilog $prefix.chip.v
link_design chip
read_sdc $prefix.chip.sdc
set clocks [lmap clock [all_clocks] {get_name $clock}]
set view_slacks [port_slacks $min_max [concat $held $clocks]]
write_slacks $prefix.liberty.txt $view_slacks
report_checks -path_delay $min_max -format end -group_path_count 1000 -digits 4 > $prefix.liberty_ends.rpt

# Compare port by port: positive differences are the view's optimism
set channel [open $prefix.netlist.txt]
set netlist_slacks [string map {"\n" " "} [string trim [read $channel]]]
close $channel
set ports [lsort -dictionary [lsort -unique [concat [dict keys $netlist_slacks] [dict keys $view_slacks]]]]
set ports_in {}
set group_netlist {}
set group_liberty {}
set group_difference {}
set mismatched {}
set optimistic {}
set worst_optimism {-1e9 {}}
set worst_pessimism {1e9 {}}
set table [open $prefix.ports.txt w]
puts $table [format "%-22s %10s %10s %9s" port netlist liberty diff]
foreach port $ports {
  set netlist [expr {[dict exists $netlist_slacks $port] ? [dict get $netlist_slacks $port] : "missing"}]
  set liberty [expr {[dict exists $view_slacks $port] ? [dict get $view_slacks $port] : "missing"}]
  set group [port_group $port]
  dict incr ports_in $group
  if {![string is double -strict $netlist] || ![string is double -strict $liberty]} {
    puts $table [format "%-22s %10s %10s" $port $netlist $liberty]
    if {$netlist ne $liberty} {
      lappend mismatched "$port ($netlist in the netlist, $liberty in the view)"
    }
    continue
  }
  set difference [expr {$liberty - $netlist}]
  puts $table [format "%-22s %10.4f %10.4f %+9.4f" $port $netlist $liberty $difference]
  dict lappend group_netlist $group $netlist
  dict lappend group_liberty $group $liberty
  dict lappend group_difference $group $difference
  if {$difference > [lindex $worst_optimism 0]} {
    set worst_optimism [list $difference $port]
  }
  if {$difference < [lindex $worst_pessimism 0]} {
    set worst_pessimism [list $difference $port]
  }
  if {$difference > $tolerance} {
    lappend optimistic [format "%s %+.4f" $port $difference]
  }
}
close $table

# Report by port group
set report [open $::env(LIBERTY_REPORT) w]
puts $report "$block at $corner, worst $check slack in ns by port group, Liberty view against routed netlist"
puts $report "difference: the view's slack less the netlist's at the same port, positive where the view is optimistic"
puts $report [format "%-8s %6s %6s %10s %10s %10s %10s" group ports timed netlist liberty "least diff" "most diff"]
dict for {group count} $ports_in {
  if {![dict exists $group_netlist $group]} {
    puts $report [format "%-8s %6d %6d %10s %10s %10s %10s" $group $count 0 - - - -]
    continue
  }
  puts $report [format "%-8s %6d %6d %10.4f %10.4f %+10.4f %+10.4f" $group $count [llength [dict get $group_netlist $group]] \
    [tcl::mathfunc::min {*}[dict get $group_netlist $group]] [tcl::mathfunc::min {*}[dict get $group_liberty $group]] \
    [tcl::mathfunc::min {*}[dict get $group_difference $group]] [tcl::mathfunc::max {*}[dict get $group_difference $group]]]
}
foreach line $mismatched {
  puts $report "timed in one only: $line"
}
foreach line $optimistic {
  puts $report "optimistic: $line"
}
set verdict [expr {[llength $mismatched] || [llength $optimistic] ? "FAIL" : "PASS"}]
puts $report [format "%s: %s %s %s, %d ports, difference %+.4f ns (%s) to %+.4f ns (%s), %d over %.3f ns, %d timed in one only" \
  $verdict $block $corner $check [llength $ports] {*}$worst_pessimism {*}$worst_optimism [llength $optimistic] \
  $tolerance [llength $mismatched]]
close $report
puts "$block $corner: $verdict"
