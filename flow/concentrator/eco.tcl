# Concentrator timing ECO

# Copy a SPEF file with every capacitance scaled
proc scale_spef {source target scale} {
  set in [open $source r]
  set out [open $target w]
  set in_caps 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set fields [split $line]
      set line [join [lreplace $fields end end [expr {[lindex $fields end] * $scale}]]]
    } elseif {[string match {\*CAP*} $line]} {
      set in_caps 1
    } elseif {[string match {\**} $line]} {
      set in_caps 0
    } elseif {$in_caps && $line ne ""} {
      set fields [split $line]
      set line [join [lreplace $fields end end [expr {[lindex $fields end] * $scale}]]]
    }
    puts $out $line
  }
  close $in
  close $out
}

# Read the wires at sign-off's corners
# The kit's extraction rules are nominal, and sign-off reads 1.12 times their capacitance at the
# slow corner and 0.88 times at the fast one. With nominal wires the repair stopped half a
# nanosecond short on the long spine nets from the lanes to the register block.
set spef $block_dir/[pid].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} scale {1.12 0.88} {
  scale_spef $spef $spef.$corner $scale
  read_spef -corner $corner $spef.$corner
  file delete $spef.$corner
}
file delete $spef
report_stage 12_eco_corners

# Hold at the sequencer outputs as the shift mode times it
# Shift times every port against the mean clock arrival, which the early branch of the sequencer
# port registers beats by about 1 ns. A minimum output delay from the mean arrival makes hold repair
# pad those paths here, since the flow reads the functional constraints alone.
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports seq_bin*]

# Repair slew and load, then setup and hold only where they fail
repair_design
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
}
