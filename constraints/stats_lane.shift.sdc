# Statistics lane, scan shift mode

# Shift clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Test controls
# Shift holds test mode and the scan enable for the whole load and unload.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Reset
# In test mode core_rst_n bypasses the synchroniser and reaches every flop, so it is bounded by one
# shift period. The tester holds it still while the clock runs, so hold is not checked.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Ports against the mean clock arrival, a quarter of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" {pix_* step_* cfg_* scan_in*}]
set outputs [get_ports -filter "direction == output" {pix_* verdict_* cfg_* scan_out*}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
