# Hand-off timing of the top, one input swapped at a time

# Usage: TRACE_SPEF=... TRACE_SDC=... [TRACE_BUILD=build] [TRACE_SPEF_EXTRA=...] sta -no_splash -exit scripts/trace_handoff_timing.tcl
set B [expr {[info exists ::env(TRACE_BUILD)] ? $::env(TRACE_BUILD) : "build"}]
set port [expr {[info exists ::env(TRACE_PORT)] ? $::env(TRACE_PORT) : "seq_bin\[10\]"}]
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $B/handoff/stats_lane/stats_lane_slow.lib]
foreach lib $libs { read_liberty $lib }
read_verilog $B/handoff/concentrator/concentrator.v
link_design concentrator
set spef $::env(TRACE_SPEF)
puts "trace: spef $spef"
read_spef $spef
if {[info exists ::env(TRACE_SPEF_EXTRA)]} {
  puts "trace: nets replaced from $::env(TRACE_SPEF_EXTRA)"
  read_spef $::env(TRACE_SPEF_EXTRA)
}
report_parasitic_annotation
if {[info exists ::env(TRACE_PRE)]} {
  puts "trace: before sdc: $::env(TRACE_PRE)"
  eval $::env(TRACE_PRE)
}
set sdc $::env(TRACE_SDC)
puts "trace: sdc $sdc"
if {[info exists ::env(TRACE_SET_UNITS)]} { set_cmd_units -capacitance fF }
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc
if {[info exists ::env(TRACE_SET_UNITS)]} { set_cmd_units -capacitance pF }
if {[info exists ::env(TRACE_POST)]} {
  puts "trace: after sdc: $::env(TRACE_POST)"
  eval $::env(TRACE_POST)
}
if {[info exists ::env(TRACE_SPEF_AGAIN)]} {
  puts "trace: spef read again after the sdc"
  read_spef $spef
}
set end [lindex [find_timing_paths -path_delay max -to [get_ports $port]] 0]
puts [format "trace: $port setup slack %.4f ns" [expr {[$end slack] * 1e9}]]
set worst 1e30
foreach path [find_timing_paths -path_delay max -group_path_count 1] { set worst [expr {min($worst, [$path slack])}] }
puts [format "trace: worst setup slack %.4f ns" [expr {$worst * 1e9}]]
report_checks -path_delay max -to [get_ports $port] -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4
