# Link and parasitics of one handed-off netlist

set block $::env(NETLIST_BLOCK)
set report [open $::env(NETLIST_REPORT) w]

# Link against the given libraries alone
foreach lib $::env(NETLIST_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $block
set unresolved {}
set masters {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unresolved "[get_full_name $cell] ([get_property $cell ref_name])"
  }
  dict incr masters [get_property $cell ref_name]
}
puts $report "$block link: [llength [get_cells *]] instances of [dict size $masters] cells,\
  [llength $unresolved] without a library cell"
foreach name $unresolved {
  puts $report "  unresolved: $name"
}
if {![info exists ::env(NETLIST_SPEF)]} {
  set verdict [expr {[llength $unresolved] ? "FAIL" : "PASS"}]
  puts $report "$verdict: $block [llength [get_cells *]] instances, [llength $unresolved] unresolved"
  close $report
  exit
}

# Sort the drivers without parasitics by kind. A tie cell's or a port's constant and an output
# that drives nothing carry no wire to extract; any other driver is a signal net without parasitics.
read_spef $::env(NETLIST_SPEF)
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counted unknown
set partial unknown
regexp {Found ([0-9]+) unannotated drivers} $annotation -> counted
regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial
set kinds [dict create]
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {![llength $loads]} {
    set kind "unconnected output"
  } elseif {[string match *tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set kind "constant tie"
  } else {
    set kind "signal net"
  }
  dict lappend kinds $kind $name
}
set listed [expr {[tcl::mathop::+ 0 {*}[lmap names [dict values $kinds] {llength $names}]]}]
puts $report "$block [file tail $::env(NETLIST_SPEF)]: $counted drivers without parasitics, $partial partly annotated"
dict for {kind names} $kinds {
  set masters [lsort -unique [lmap name $names {get_property [get_cells -of_objects [get_pins $name]] ref_name}]]
  puts $report "  [llength $names] $kind ([join $masters {, }]), first [lindex $names 0]"
}
foreach name [expr {[dict exists $kinds "signal net"] ? [dict get $kinds "signal net"] : {}}] {
  puts $report "  without parasitics: $name"
}

set signals [expr {[dict exists $kinds "signal net"] ? [llength [dict get $kinds "signal net"]] : 0}]
set verdict PASS
if {![string is integer -strict $counted] || $listed != $counted || $partial != 0 || $signals || [llength $unresolved]} {
  set verdict FAIL
}
set sorted [lmap {kind names} $kinds {string cat [llength $names] " " $kind}]
puts $report "$verdict: $block [file tail $::env(NETLIST_SPEF)] $counted unannotated[join [concat {""} $sorted] {, }],\
  $partial partial"
close $report
