# Timing view of a hardened block

source [file dirname [info script]]/common.tcl

# Open the stage with one corner loaded, since a session with several gives the fast view the slow
# corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
read_views $corner
read_db $block_dir/$::env(ABSTRACT_STAGE).odb

# Read the block's constraints without port drivers, which the view would count into every arc
set ::clock_tree_built [tree_built]
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
stage_parasitics

set view $::env(ABSTRACT_DIR)/${block}_$corner.lib
write_timing_model -library_name ${block}_$corner -cell_name $block $view
puts "$block $corner view written from $::env(ABSTRACT_STAGE): [file tail $view]"
