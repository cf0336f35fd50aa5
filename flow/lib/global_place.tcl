# First global placement, for the scan stitch

source [file dirname [info script]]/common.tcl
open_stage 3_grid

# Drop synthesis buffers, which repair builds again from real places
remove_buffers

# Place without timing, for the stitch
global_placement -skip_io -density $place_density
save_stage 4_gplace
