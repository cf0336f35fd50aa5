# Concentrator, functional mode at 150 MHz

# Clocks
create_clock -name core_clk -period 6.667 [get_ports core_clk]
create_clock -name rx_clk -period 13.333 [get_ports rx_clk]
set_clock_uncertainty -setup 0.200 [get_clocks core_clk]
set_clock_uncertainty -setup 0.400 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {core_clk rx_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock crossings
# rx_clk and core_clk are asynchronous, and every crossing passes a Gray-coded pointer or a flag
# through a two-stage synchroniser. One core period, the shorter of the two, bounds each crossing so
# that the bits of a pointer arrive within one cycle of either clock. Hold is not checked across.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Test controls and resets
if {[info exists ::SIGNOFF_MODE]} {
  # Hold the test controls inactive when the functional mode is judged on its own.
  set_case_analysis 0 [get_ports {test_mode scan_en}]

  # Both resets are asserted asynchronously and released through two-stage synchronisers in their
  # own domains, so one period of that domain bounds each in place of a clocked budget.
  set_max_delay 6.667 -ignore_clock_latency -from [get_ports core_rst_n]
  set_max_delay 13.333 -ignore_clock_latency -from [get_ports rx_rst_n]
  set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]
} else {
  # The flow leaves test_mode and scan_en free, so that shift paths get hold repair, and times them
  # with the resets from the clock edge, because synthesis gates no register whose reset is untimed.
  # All of them stay still while the clocks run, so their hold checks are cut.
  set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n test_mode scan_en}]
  set_input_delay 0.0 -clock rx_clk [get_ports rx_rst_n]
  set_false_path -hold -from [get_ports {core_rst_n rx_rst_n test_mode scan_en}]
}

# Receive port against the mean clock arrival
source /opt/signoff/sdc.tcl
set rx_outside [at_mean_arrival rx_clk]
set receive [get_ports {rx_data* rx_valid*}]
set_input_delay {*}$rx_outside -max 6.8 $receive
set_input_delay {*}$rx_outside -min 0.0 $receive

# Register port against the mean clock arrival
set core_outside [at_mean_arrival core_clk]
set register_in [get_ports -filter "direction == input" reg_*]
set register_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$core_outside -max 3.0 $register_in
set_input_delay {*}$core_outside -min 0.0 $register_in
set_output_delay {*}$core_outside -max 3.0 $register_out
set_output_delay {*}$core_outside -min 0.0 $register_out

# Sequencer port against the clock pin, since its capture and output registers sit on an early
# branch of the tree near the east edge
set sequencer_in [get_ports -filter "direction == input" seq_*]
set sequencer_out [get_ports -filter "direction == output" seq_*]
set_input_delay -clock core_clk -max 4.333 $sequencer_in
set_input_delay -clock core_clk -min 0.0 $sequencer_in
set_output_delay -clock core_clk -max 4.333 $sequencer_out
set_output_delay -clock core_clk -min 0.0 $sequencer_out

# Scan ports against the mean clock arrival
# Chains 0 to 19 hold core_clk flip-flops and chains 20 to 23 rx_clk ones, so each port is timed
# on the clock of its own chain
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chains $chain
}
set rx_chains {20 21 22 23}
set scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max 4.4 $scan_in
set_input_delay {*}$core_outside -min 0.0 $scan_in
set_output_delay {*}$core_outside -max 4.4 $scan_out
set_output_delay {*}$core_outside -min 0.0 $scan_out
set rx_scan_in [get_ports [lmap chain $rx_chains {format {scan_in[%d]} $chain}]]
set rx_scan_out [get_ports [lmap chain $rx_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$rx_outside -max 4.4 $rx_scan_in
set_input_delay {*}$rx_outside -min 0.0 $rx_scan_in
set_output_delay {*}$rx_outside -max 4.4 $rx_scan_out
set_output_delay {*}$rx_outside -min 0.0 $rx_scan_out
