# Placed database check

source [file dirname [info script]]/../flow/lib/common.tcl

set stage $::env(CHECK_STAGE)
read_views
read_db $block_dir/$stage.odb
puts "$block placed database check on $stage"

set block_db [ord::get_db_block]
set dbu [expr {double([$block_db getDbUnitsPerMicron])}]
set failures 0

proc check {passed text} {
  puts "[expr {$passed ? "ok  " : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}

# Read the flow's constraints and keep what they warn of
set ::clock_tree_built [tree_built]
with_output_to_variable messages {
  read_sdc $::env(FLOW_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set warnings [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|not found|does nothing}]
foreach line [lrange $warnings 0 9] {
  puts "  $line"
}
check [expr {![llength $warnings]}] "$::env(FLOW_SDC): [llength $warnings] warnings, such as objects that match nothing"

# Check clocks, loops and unconstrained endpoints
with_output_to_variable findings {
  check_setup -verbose -multiple_clock -loops -generated_clocks
}
set findings [string trim $findings]
if {$findings ne ""} {
  puts [join [lrange [split $findings "\n"] 0 9] "\n"]
}
check [expr {$findings eq ""}] "clocks, loops and generated clocks clean"

# Every register clocked, but the spare flops, whose clock pin is tied low
set unclocked {}
set spare_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[llength [get_property $pin clocks]]} {
    continue
  }
  if {[string match spare_* [get_full_name $pin]]} {
    incr spare_pins
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
check [expr {![llength $unclocked]}] "[llength $unclocked] unclocked register pins, such as [lrange $unclocked 0 2], $spare_pins spare flops set aside"

with_output_to_variable loose {
  check_setup -verbose -unconstrained_endpoints
}
set endpoints [lmap line [lrange [split [string trim $loose] "\n"] 1 end] {string trim $line}]
check [expr {![llength $endpoints]}] "[llength $endpoints] unconstrained endpoints [lrange $endpoints 0 4]"

with_output_to_variable missing {
  check_setup -verbose -no_input_delay
}
set unbounded {}
foreach port [lrange [split [string trim $missing] "\n"] 1 end] {
  set port [string trim $port]
  if {$port ni $bounded_inputs} {
    lappend unbounded $port
  }
}
check [expr {![llength $unbounded]}] "[llength $unbounded] inputs without a delay beyond $bounded_inputs [lrange $unbounded 0 4]"

# Check that every instance is placed
set unplaced [lmap inst [$block_db getInsts] {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
check [expr {![llength $unplaced]}] "[llength $unplaced] instances unplaced [lrange $unplaced 0 4]"

# Check macros: fixed, inside the core, on the site and row grid, clear of each other and of rows
set core [$block_db getCoreArea]
set rows [$block_db getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros [lmap inst [$block_db getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set name [$macro getName]
  set box [[$macro getBBox] getBox]
  set faults {}
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$macro getPlacementStatus]"
  }
  if {![$core contains $box]} {
    lappend faults "outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend faults "off the site grid"
  }
  foreach other $macros {
    if {$other ne $macro && [$box overlaps [[$other getBBox] getBox]]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  foreach row $rows {
    set area [$row getBBox]
    if {[$area xMax] > [$box xMin] && [$area xMin] < [$box xMax] && [$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} {
      lappend faults "row [$row getName] under it"
      break
    }
  }
  check [expr {![llength $faults]}] [format "%s at %.2f %.2f %s %s" $name [expr {[$box xMin] / $dbu}] \
    [expr {[$box yMin] / $dbu}] [$macro getOrient] [join $faults ", "]]
}

# Check supplies: every supply pin on its net, and each grid in one piece
set supply_pins 0
set loose_pins {}
foreach inst [$block_db getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {$supply_pins && ![llength $loose_pins]}] \
  "$supply_pins supply pins, [llength $loose_pins] off their supply net [lrange $loose_pins 0 4]"

# Judge the grid alone while cells still stand between rows after global placement
set row_bottoms [lsort -unique -integer [lmap row $rows {lindex [$row getOrigin] 1}]]
set grid_only {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock] && [lsearch -sorted -integer $row_bottoms [[$inst getBBox] yMin]] < 0} {
    set grid_only -floorplanning
    break
  }
}
foreach net [$block_db getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set joined [expr {![catch {check_power_grid -net [$net getName] {*}$grid_only} message]}]
  check $joined "supply net [$net getName] in one piece[expr {$grid_only eq "" ? "" : ", the grid alone"}] [expr {$joined ? "" : $message}]"
}

if {$failures} {
  error "$block placed database check: $failures failed"
}
puts "$block placed database check passed"
