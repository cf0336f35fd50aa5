# Floorplan stage

source [file dirname [info script]]/common.tcl

# Read the netlist
read_views
read_verilog $::env(NETLIST)
link_design $block
read_constraints

# Draw the block's floorplan
source $flow_dir/$block/floorplan.tcl
save_stage 1_floorplan
