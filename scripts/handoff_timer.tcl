# Top timing from the handed-off views

set mode $::env(TIMER_MODE)
set corner $::env(TIMER_CORNER)
set check [dict get {slow setup fast hold} $corner]
set min_max [dict get {setup max hold min} $check]
set report [open $::env(TIMER_REPORT) w]
puts $report "concentrator timer load, mode $mode, corner $corner"

# Link the top with the lane as a cell
foreach lib $::env(TIMER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMER_NETLIST)
link_design concentrator
set unresolved 0
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq ""} {
    incr unresolved
  }
}
set lanes [llength [get_cells -filter "ref_name == stats_lane" *]]
puts $report "instances [llength [get_cells *]], without a library cell $unresolved, lanes $lanes"

# Read parasitics and constraints
read_spef $::env(TIMER_SPEF)
sta::with_output_to_variable annotation {report_parasitic_annotation}
set unannotated unknown
regexp {Found ([0-9]+) unannotated} $annotation -> unannotated
puts $report "drivers without parasitics $unannotated"
read_sdc $::env(TIMER_SDC)

# Accept an unconstrained endpoint only where its setup is timed and its hold is cut, as at the
# reset pins of the lanes
sta::with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set loose {}
set hold_cut {}
foreach line [split $unconstrained "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set timed [find_timing_paths -path_delay max -to $pin]
  if {[llength $timed] && [[lindex $timed 0] slack] < 1e20} {
    lappend hold_cut $name
  } else {
    lappend loose $name
  }
}
puts $report "unconstrained endpoints [expr {[llength $loose] + [llength $hold_cut]}]:\
  [llength $hold_cut] with setup timed and hold cut ([join $hold_cut { }]), [llength $loose] untimed"
foreach name $loose {
  puts $report "  untimed: $name"
}

# Worst slack against sign-off's figure
set slack unknown
foreach end [find_timing_paths -path_delay $min_max -group_path_count 1] {
  set slack [expr {$slack eq "unknown" ? [$end slack] * 1e9 : min($slack, [$end slack] * 1e9)}]
}
set channel [open $::env(TIMER_SIGNOFF_REPORT)]
set json [read $channel]
close $channel
set signoff_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set signoff unknown
regexp "\"${check}_slack_${mode}_${signoff_corner}_ns\": (\[-0-9.e]+)" $json -> signoff
if {![string is double -strict $slack] || ![string is double -strict $signoff]} {
  puts $report "FAIL: $mode $check slack $slack ns, sign-off $signoff ns"
  exit 1
}
puts $report "worst $check slack [format %.4f $slack] ns, sign-off [format %.4f $signoff] ns,\
  difference [format %+.4f [expr {$slack - $signoff}]] ns"
report_checks -path_delay $min_max -digits 4 -fields {slew cap} > [file rootname $::env(TIMER_REPORT)]_paths.rpt

set verdict PASS
if {$unresolved || [llength $loose] || $slack < 0 || $lanes != 4} {
  set verdict FAIL
}
puts $report [format "%s: %s %s %.4f ns, %+.4f against sign-off, %d unresolved, %s unannotated, %d untimed endpoints" \
  $verdict $mode $check $slack [expr {$slack - $signoff}] $unresolved $unannotated [llength $loose]]
close $report
