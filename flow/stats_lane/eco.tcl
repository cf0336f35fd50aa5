# Statistics lane timing ECO

source $flow_dir/lib/clock_tree.tcl

# Time the routed wires again, because once the incremental route has started repair reads the
# rest on placement estimates, which put hold at the banks' inputs above what extraction gives.
# Extraction stops on a net whose cells repair has changed, so it comes first.
stage_parasitics

# Repair slew and load, then setup where it fails, on extracted wires. Setup repair on a lane that
# met setup resized clock buffers too.
repair_design
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}

# Split leaf gates whose edge at their registers is slow on the extracted wires
puts "eco: [split_slow_gates $clock_gate_slew] leaf gates with slow edges split"

# Repair hold up to the margin. A margin of 0.1 ns on every end took 243 buffers for 11 ps on a
# wider die, so only the ends under the margin are padded.
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# Repair hold a little further on every path but those into the banks' wide data and mask pins,
# where the padding would sit on the read-modify-write's setup paths. The banks' enables and
# addresses are narrow: at the bank margin alone sign-off read a bank enable at +0.109 ns, under
# release 1.4's +0.115 ns (run 57).
set bank_data_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $bank_master" *] -filter "direction == input"] {
  if {[regexp {/A_(DIN|BM)\[} [get_full_name $pin]]} {
    lappend bank_data_pins $pin
  }
}
puts "eco: [llength $bank_data_pins] bank data and mask pins kept at the bank hold margin"
set_false_path -hold -to $bank_data_pins
repair_timing -hold -hold_margin $hold_path_margin
unset_path_exceptions -hold -to $bank_data_pins
