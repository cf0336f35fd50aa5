# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# Read the slow corner, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# Keep scan twins and the test-enable clock gate out of mapping
set_dont_use $env(SYNTH_DONT_USE)
unset_dont_use sg13g2_slgcp_1
set_thread_count $env(SYNTH_THREADS)

# Keep every register of the text, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register enables with the test-enable gate, in sets of the block's sizes
set gating_bits [list -min_bits $env(SYNTH_GATE_MIN_BITS)]
if {[info exists env(SYNTH_GATE_MAX_BITS)] && $env(SYNTH_GATE_MAX_BITS) ne ""} {
  lappend gating_bits -max_bits $env(SYNTH_GATE_MAX_BITS)
}
set_clock_gating -cells sg13g2_slgcp_1 {*}$gating_bits

# Read the design
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_FILES)
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)
if {[info exists env(SYNTH_MARGIN_SDC)] && $env(SYNTH_MARGIN_SDC) ne ""} {
  read_sdc $env(SYNTH_MARGIN_SDC)
}

# Build
synthesize -effort high
report_results > $out/synth.results
report_cell_usage > $out/synth.stat
write_netlist $out/synth.v

# Count cells with and without buffers
set counts [dict create cells 0 area 0.0 buffers 0 buffer_area 0.0 registers 0 clock_gates 0 macros 0 macro_area 0.0 boxes 0]
foreach cell [get_cells *] {
  set area [get_property $cell area]
  set master [get_property $cell ref_name]
  if {$area eq ""} {
    dict incr counts boxes
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
    dict set counts buffer_area [expr {[dict get $counts buffer_area] + $area}]
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
  }
  if {[string match sg13g2_dfrbp* $master]} {
    dict incr counts registers
  }
  if {$master eq "sg13g2_slgcp_1"} {
    dict incr counts clock_gates
  }
}
set report [open $out/synth.counts w]
puts $report [format "%-32s %10d" "cells" [dict get $counts cells]]
puts $report [format "%-32s %10d" "cells without buffers" [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
puts $report [format "%-32s %10d" "registers" [dict get $counts registers]]
puts $report [format "%-32s %10d" "clock gates" [dict get $counts clock_gates]]
puts $report [format "%-32s %10d" "macros" [dict get $counts macros]]
puts $report [format "%-32s %10d" "black boxes" [dict get $counts boxes]]
puts $report [format "%-32s %12.1f" "area um2" [dict get $counts area]]
puts $report [format "%-32s %12.1f" "area without buffers um2" [expr {[dict get $counts area] - [dict get $counts buffer_area]}]]
puts $report [format "%-32s %12.1f" "macro area um2" [dict get $counts macro_area]]
puts $report [format "%-32s %12.1f" "cell area without macros um2" [expr {[dict get $counts area] - [dict get $counts macro_area]}]]
close $report
puts "synthesis of $top done: [dict get $counts cells] cells"
