# Statistics lane, functional mode at 150 MHz

# Core clock
create_clock -name core_clk -period 6.667 [get_ports core_clk]
set_clock_uncertainty -setup 0.200 [get_clocks core_clk]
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

# Test controls and reset
if {[info exists ::SIGNOFF_MODE]} {
  # Hold the test controls inactive when the functional mode is judged on its own.
  set_case_analysis 0 [get_ports {test_mode scan_en}]

  # core_rst_n is asserted asynchronously and released through the lane's own synchroniser, so
  # one core period bounds it in place of a clocked budget.
  set_max_delay 6.667 -ignore_clock_latency -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
} else {
  # The flow leaves test_mode and scan_en free, so that shift paths get hold repair, and times both
  # with the reset from the clock edge, because synthesis gates no register whose reset is untimed.
  # All three stay still while the clock runs, so their hold checks are cut.
  set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n test_mode scan_en}]
  set_false_path -hold -from [get_ports {core_rst_n test_mode scan_en}]
}

# Interface ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" {pix_* step_* cfg_* scan_in*}]
set outputs [get_ports -filter "direction == output" {pix_* verdict_* cfg_* scan_out*}]
set_input_delay {*}$outside -max 4.4 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.4 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
