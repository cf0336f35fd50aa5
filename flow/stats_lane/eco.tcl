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

# Give the area back that repair against func150 spent on paths with slack to spare
set area_before [rsz::design_area]
repair_timing -recover_power 100 -setup_margin $eco_setup_margin
puts [format "eco: power recovery took the cells from %.0f to %.0f um2" [expr {$area_before * 1e12}] [expr {[rsz::design_area] * 1e12}]]

# Repair hold up to the margin. A margin of 0.1 ns on every end took 243 buffers for 11 ps on a
# wider die, so only the ends under the margin are padded.
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# Repair hold a little further on the paths that do not end at a bank, and on the scan data pins,
# whose hold every mode checks, only as far as the lane's hold target
set bank_pins [get_pins -of_objects [get_cells -filter "ref_name == $bank_master" *] -filter "direction == input"]
set scan_data_pins [get_pins */SCD]
set_false_path -hold -to [concat $bank_pins $scan_data_pins]
repair_timing -hold -hold_margin $hold_path_margin
unset_path_exceptions -hold -to $scan_data_pins
repair_timing -hold -hold_margin $scan_hold_margin
set_false_path -hold -to $scan_data_pins

# Repair hold at every bank pin to a margin of its own, which sign-off reads about 0.04 ns higher.
# At the first pass's margin alone sign-off read a bank enable at +0.109 ns and write data at
# +0.105 ns, under release 1.4's +0.115 ns (runs 57 and 61). The pass keeps the read-modify-write's
# setup margin, since its padding on the data pins sits on those paths.
unset_path_exceptions -hold -to $bank_pins
repair_timing -hold -hold_margin $bank_hold_margin -setup_margin $eco_setup_margin
unset_path_exceptions -hold -to $scan_data_pins
