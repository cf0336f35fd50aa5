# Concentrator timing ECO

# Size up the sequencer output registers
# They drive their port and the merge logic. The stronger flop leaves more of the port's setup
# budget to the hold delay that the shift mode asks for behind them: with the weaker one, sign-off
# read the two 0.059 and -0.008 ns apart where the first release, with the stronger, read 0.030
# and 0.033 ns.
set strong_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set sized 0
foreach inst [registers_matching {*u_bin_merge*bin_out*}] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    $inst swapMaster $strong_flop
    incr sized
  }
}
puts "eco: $sized sequencer output registers sized up"

# Repair slew and load, then setup where it falls short of the margin that sign-off's wires ask
# for (sign-off read 20 ps less than the flow in run 15), and hold where it fails
repair_design
if {[sta::worst_slack -max] < $eco_port_setup_margin} {
  repair_timing -setup -setup_margin $eco_port_setup_margin
}

# Repair setup again with a wider margin for the paths inside the top, which flat timing reads on
# the lanes' own wires. The sequencer outputs are left out of this pass by an eased budget, since
# their setup and their hold in the shift mode share one delay, which the pass would take back.
set sequencer_out [get_ports -filter "direction == output" seq_*]
set_output_delay -clock core_clk -max [expr {$sequencer_output_budget - $eco_setup_margin}] $sequencer_out
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
set_output_delay -clock core_clk -max $sequencer_output_budget $sequencer_out
set_output_delay -clock core_clk -min 0.0 $sequencer_out

# Hold at the sequencer outputs as the shift mode times it
# Shift times every port against the mean clock arrival, which the early branch of the sequencer
# port registers beats by about 1 ns. A minimum output delay from the mean arrival makes hold repair
# pad those paths here, since the flow reads the functional constraints alone. A margin keeps sign-off,
# which picks its own register at the mean, from reading a few ps less than the flow.
set_output_delay {*}[at_mean_arrival core_clk] -min $seq_bin_hold_margin [get_ports seq_bin*]

# Give a buffer to leaf gates whose edge at their registers is slow on the extracted wires, ahead of
# hold repair, since the buffer delays their registers
source $flow_dir/lib/clock_tree.tcl
puts "eco: [split_slow_gates $clock_gate_slew] leaf gates with slow edges split"
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_port_setup_margin
}
