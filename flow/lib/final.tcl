# Fill and final database

source [file dirname [info script]]/common.tcl
open_stage 10_route $timing_corners

# Fill the gaps in the rows and join the fill cells' supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database and DEF ahead of extraction, which drops the router's patches
save_stage 11_final

stage_parasitics
report_stage 11_final
report_tree 11_final
