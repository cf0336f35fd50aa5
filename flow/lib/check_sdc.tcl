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
set pin_only [expr {[info exists ::env(SDC_PIN_ONLY)] && $::env(SDC_PIN_ONLY)}]
if {$pin_only} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set name "$::env(SDC_FILE) ($view)"

# Check the ports timed against the clock pin, as the constraints write them back with the tree
# taken as built, when a delay from the mean clock arrival names its reference register. Sign-off
# judges those of func150 from the mean clock arrival, so this check holds their budgets in its place.
set pin_budgets [dict create]
if {[info exists ::env(SDC_PIN_BUDGETS)]} {
  foreach entry $::env(SDC_PIN_BUDGETS) {
    lassign [split $entry :] budget_mode pattern budget
    dict set pin_budgets $budget_mode [list $pattern $budget]
  }
}
if {$pin_only} {
  if {![dict exists $pin_budgets $::env(SDC_MODE)]} {
    error "no pin budget of mode $::env(SDC_MODE)"
  }
  lassign [dict get $pin_budgets $::env(SDC_MODE)] pattern budget
  set written [file dirname $::env(SDC_ENDPOINTS)]/pin_budgets.$::env(SDC_MODE).sdc
  write_sdc $written
  set delays [dict create]
  set channel [open $written r]
  while {[gets $channel line] >= 0} {
    if {![regexp {^set_(input|output)_delay\s+([-0-9.]+)\s} $line -> direction value]} {
      continue
    }
    set bound [expr {[string match "*-min*" $line] ? "min" : [string match "*-max*" $line] ? "max" : "both"}]
    set reference [string match "*-reference_pin*" $line]
    foreach {-> names} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
      foreach port $names {
        if {[string match $pattern $port]} {
          foreach side [expr {$bound eq "both" ? {min max} : $bound}] {
            dict lappend delays "$port $side" [list $value $reference]
          }
        }
      }
    }
  }
  close $channel
  set ports [lmap port [get_ports -filter "direction != inout" $pattern] {get_full_name $port}]
  set faults {}
  foreach port $ports {
    foreach {side expected} [list max $budget min 0.0] {
      if {![dict exists $delays "$port $side"]} {
        lappend faults "$port has no -$side delay"
        continue
      }
      foreach entry [dict get $delays "$port $side"] {
        lassign $entry value reference
        if {$reference} {
          lappend faults "$port -$side is timed from a reference pin"
        } elseif {abs($value - $expected) > 0.0005} {
          lappend faults "$port -$side is $value ns, not $expected"
        }
      }
    }
  }
  if {[llength $faults]} {
    error "pin budgets of $name: [llength $faults] faults: [lrange $faults 0 4]"
  }
  puts "constraints $name: [llength $ports] ports $pattern at -max $budget and -min 0 ns against the clock pin"
  exit 0
}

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

