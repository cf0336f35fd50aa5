# Concentrator timing ECO

# Hold at the sequencer outputs as the shift mode times it
# Shift times every port against the mean clock arrival, which the early branch of the sequencer
# port registers beats by about 1 ns. A minimum output delay from the mean arrival makes hold repair
# pad those paths here, since the flow reads the functional constraints alone.
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports seq_bin*]

# Repair slew and load, then setup where it falls short of the margin that sign-off's wires ask
# for (sign-off read 20 ps less than the flow in run 15), and hold where it fails
repair_design
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
}
