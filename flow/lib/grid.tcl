# Power grid stage

source [file dirname [info script]]/common.tcl
open_stage 2_scan

# Build the block's grid and check that every shape joins it
source $flow_dir/$block/power.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_grid
