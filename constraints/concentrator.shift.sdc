# Concentrator, scan shift mode

# Shift clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name rx_clk -period 40.0 [get_ports rx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {core_clk rx_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock crossings
# No chain mixes the two clocks, so no shift path crosses. The functional crossings keep a bound of
# one shift period, and their hold is not checked, as in the functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Test controls
# Shift holds test mode and the scan enable for the whole load and unload.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Resets
# In test mode both resets bypass their synchronisers and reach every flop, so each is bounded by
# one shift period. The tester holds them still while the clocks run, so hold is not checked.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# Ports against the mean clock arrival, a quarter of the shift period
source /opt/signoff/sdc.tcl
set rx_outside [at_mean_arrival rx_clk]
set core_outside [at_mean_arrival core_clk]
# Chains 20 to 23 hold rx_clk flip-flops, the others core_clk ones
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chains $chain
}
set rx_chains {20 21 22 23}
set receive [get_ports [concat {rx_data* rx_valid*} [lmap chain $rx_chains {format {scan_in[%d]} $chain}]]]
set receive_out [get_ports [lmap chain $rx_chains {format {scan_out[%d]} $chain}]]
set core_in [get_ports [concat {reg_req reg_write reg_addr* reg_wdata* seq_cmd*} [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_out [get_ports [concat {reg_ack reg_rdata* seq_bin*} [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$rx_outside -max 10.0 $receive
set_input_delay {*}$rx_outside -min 0.0 $receive
set_output_delay {*}$rx_outside -max 10.0 $receive_out
set_output_delay {*}$rx_outside -min 0.0 $receive_out
set_input_delay {*}$core_outside -max 10.0 $core_in
set_input_delay {*}$core_outside -min 0.0 $core_in
set_output_delay {*}$core_outside -max 10.0 $core_out
set_output_delay {*}$core_outside -min 0.0 $core_out
