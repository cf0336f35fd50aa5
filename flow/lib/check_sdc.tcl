# Constraint check on the synthesized netlist

source [file dirname [info script]]/common.tcl

read_views
foreach netlist $::env(NETLIST) {
  read_verilog $netlist
}
link_design $block

# Read one mode, as the flow or as sign-off sees it
set view $::env(SDC_VIEW)
if {$view eq "signoff"} {
  set ::SIGNOFF_MODE $::env(SDC_MODE)
}
read_sdc $::env(SDC_FILE)
set name "$::env(SDC_FILE) ($view)"

# Check clocks and loops
with_output_to_variable findings {
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $findings] ne ""} {
  puts $findings
  error "check_setup on $name has findings"
}

# List unconstrained endpoints. The flow must time every one, and each mode of sign-off may leave
# some to another mode, such as data pins that shift mode never uses.
with_output_to_variable loose {
  check_setup -verbose -unconstrained_endpoints
}
set endpoints [lmap line [lrange [split [string trim $loose] "\n"] 1 end] {string trim $line}]
if {$view eq "flow" && [llength $endpoints]} {
  error "$name leaves [llength $endpoints] endpoints unconstrained: [lrange $endpoints 0 4]"
}
set list [open $::env(SDC_ENDPOINTS) w]
puts -nonewline $list [join [lsort $endpoints] "\n"]
close $list

# Accept an input without a delay only where set_max_delay alone bounds it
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
if {[llength $unbounded]} {
  error "inputs of $name without a delay or bound: $unbounded"
}
puts "constraints $name: check_setup clean, [llength $endpoints] endpoints left to other modes"
