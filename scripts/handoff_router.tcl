# Top layout read back with the lane's abstract

set report [open $::env(ROUTER_REPORT) w]
set failures {}

# Read the kit, the memories, and the lane's abstract and timing view
foreach lef $::env(ROUTER_LEFS) {
  read_lef $lef
}
read_liberty $::env(ROUTER_LANE_LIB)
set lane_lef [lindex $::env(ROUTER_LEFS) end]
set master [[ord::get_db] findMaster stats_lane]
if {$master eq "NULL" || [[$master getLib] getName] ne [file rootname [file tail $lane_lef]]} {
  puts $report "FAIL: no stats_lane master from [file tail $lane_lef]"
  close $report
  exit
}

# Collect the lane's pins and directions from the abstract, the timing view and the netlist
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set pins lef [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach pin [get_lib_pins -of_objects [get_lib_cells */stats_lane]] {
  dict set pins lib [get_name $pin] [get_property $pin direction]
}
set channel [open $::env(ROUTER_LANE_NETLIST)]
set text [read $channel]
close $channel
dict set pins netlist {}
foreach {-> direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} \
    [lindex [regexp -inline {module stats_lane\M.*?\mendmodule} $text] 0]] {
  if {$msb eq ""} {
    dict set pins netlist $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set pins netlist "$name\[$bit\]" $direction
  }
}
puts $report "lane pins: [dict size [dict get $pins lef]] signal pins in the LEF (supply [join $supplies { }]),\
  [dict size [dict get $pins lib]] in the Liberty, [dict size [dict get $pins netlist]] netlist ports"

# Report each pin missing from a view or of another direction there
set mismatches 0
set names [lsort -unique [concat {*}[lmap view {lef lib netlist} {dict keys [dict get $pins $view]}]]]
foreach name $names {
  set seen [lmap view {lef lib netlist} {
    expr {[dict exists $pins $view $name] ? [dict get $pins $view $name] : "missing"}
  }]
  if {[llength [lsort -unique $seen]] > 1} {
    puts $report "  pin $name: LEF [lindex $seen 0], Liberty [lindex $seen 1], netlist [lindex $seen 2]"
    incr mismatches
  }
}
if {$mismatches} {
  lappend failures "$mismatches lane pins differ between LEF, Liberty and netlist"
}

# Read the routed top, which names every lane pin it connects
if {[catch {read_def $::env(ROUTER_DEF)} message]} {
  puts $report "reading [file tail $::env(ROUTER_DEF)]: $message"
  puts $report "FAIL: [join [concat $failures [list "the top's DEF does not read"]] {, }]"
  close $report
  exit
}
set block [ord::get_db_block]
puts "router load: [$block getName] read from [file tail $::env(ROUTER_DEF)]"

# Check that every lane instance takes the abstract's master
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stats_lane"} {
    lappend lanes $inst
    puts $report "[$inst getName]: master stats_lane from [[[$inst getMaster] getLib] getName], [$inst getOrient] at [$inst getLocation]"
    if {[$inst getMaster] ne $master} {
      lappend failures "[$inst getName] on another master"
    }
  }
}
if {[llength $lanes] != 4} {
  lappend failures "[llength $lanes] lane instances"
}

# Check that a routed wire of the pin's net lands on each lane pin's shape
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set unreached {}
set reached 0
foreach inst $lanes {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      lappend unreached "$name (no [expr {$net eq "NULL" ? "net" : "wire"}])"
      continue
    }
    set pin [$iterm getBBox]
    set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {
      [$box getTechLayer] getName
    }]]
    set found 0
    $iterator begin [$net getWire]
    while {!$found && [$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set shape_layers [lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {$layer getName}]
      } else {
        set shape_layers [[$shape getTechLayer] getName]
      }
      set box [$shape getBox]
      if {[llength [lmap layer $shape_layers {expr {$layer in $layers ? 1 : [continue]}}]] \
          && [$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
        set found 1
      }
    }
    if {$found} {
      incr reached
    } else {
      lappend unreached "$name (net [$net getName])"
    }
  }
}
puts $report "lane pins reached by a routed wire: $reached, not reached [llength $unreached]"
foreach name $unreached {
  puts $report "  not reached: $name"
}
if {[llength $unreached]} {
  lappend failures "[llength $unreached] lane pins not reached"
}

# Run the router's placement check
if {[catch {check_placement -verbose} message]} {
  puts $report "placement check: $message"
  lappend failures "placement check failed"
} else {
  puts $report "placement check: passed"
}

if {[llength $failures]} {
  puts $report "FAIL: [join $failures {, }]"
} else {
  puts $report "PASS: [llength $lanes] lanes on the abstract, [dict size [dict get $pins lef]] pins agree in three views,\
    [llength $lanes] x [dict size [dict get $pins lef]] reached, placement clean"
}
close $report
