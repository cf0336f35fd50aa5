# Power of one workload

set workload $::env(POWER_WORKLOAD)
set report_file $::env(POWER_REPORT)

# Read the typical cells and memories and both netlists
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design concentrator

# Read parasitics, each lane copy's under its instance
read_spef $::env(TOP_SPEF)
foreach lane [get_cells -filter "ref_name == stats_lane" *] {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# Read the constraints of the grade's functional mode, func unless POWER_MODE names func150
set mode func
if {[info exists ::env(POWER_MODE)] && $::env(POWER_MODE) ne ""} {
  set mode $::env(POWER_MODE)
}
if {$mode ni {func func150}} {
  error "power: no functional mode $mode"
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/concentrator.$mode.sdc

# The simulator's activity file lists nets, and read_saif takes only pins, so each net's toggle
# count and time high are given to every pin on it here.
proc net_activity {file scope} {
  set channel [open $file r]
  set path {}
  set open {}
  set depth [llength [split $scope /]]
  set duration 0.0
  set tick_ns 1e-3
  set groups [dict create]
  set nets 0
  set missing 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+([0-9]+)\s*([munpf]?s)\)} $line -> count unit]} {
      set tick_ns [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
      continue
    }
    if {[regexp {^\(DURATION\s+([0-9.]+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend path [string map {\\ {}} $name]
      lappend open instance
      continue
    }
    if {[string match "(NET*" $line]} {
      lappend open net
      continue
    }
    if {$line eq ")" && [llength $open]} {
      if {[lindex $open end] eq "instance"} {
        set path [lrange $path 0 end-1]
      }
      set open [lrange $open 0 end-1]
      continue
    }
    if {![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)} $line -> name zero one unknown toggles]} {
      continue
    }
    if {[join [lrange $path 0 $depth-1] /] ne $scope} {
      continue
    }
    set full [join [concat [lrange $path $depth end] [list [string map {\\ {}} $name]]] /]
    set net [sta::find_net $full]
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    incr nets
    set known [expr {$zero + $one}]
    set duty [expr {$known > 0 ? double($one) / $known : 0.5}]
    set key [format "%.6g %.4f" [expr {$toggles / ($duration * $tick_ns)}] $duty]
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      dict lappend groups $key [$iterator next]
    }
    $iterator finish
  }
  close $channel
  dict for {key pins} $groups {
    lassign $key density duty
    set_power_activity -pins $pins -density $density -duty $duty
  }
  puts "activity: $nets nets from $file, $missing not in the netlist"
}
net_activity $::env(POWER_ACTIVITY) $::env(POWER_SCOPE)

# Count the pins that took the simulated activity
sta::with_output_to_variable annotation {report_activity_annotation}
set counts [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
    dict set counts $source $count
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set simulated [expr {[dict exists $counts unannotated] ? $total - [dict get $counts unannotated] : $total}]
set coverage [expr {$total ? 100.0 * $simulated / $total : 0.0}]

# Write the report
report_power -digits 6 > $report_file
set report [open $report_file a]
puts $report [format "pins with simulated activity: %.2f%% of %d" $coverage $total]
close $report
report_power -digits 6
puts [format "power %s written to %s, %.2f%% of %d pins with simulated activity" $workload $report_file $coverage $total]
