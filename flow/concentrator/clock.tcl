# Concentrator clock trees

# Early branch for the sequencer port
# The port is timed against the clock pin, so the capture and output registers, and the gates that
# clock only them, are given a clock pin latency below the tree's mean. The tree builder turns that
# latency into skew and removes it, so those registers sit on a branch that leaves the trunk early.
# Registers behind those gates follow their gate and take no latency of their own.
set port_sinks [port_clock_group $port_register_patterns]
set early_pins {}
foreach inst $port_sinks {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $port_sinks [$driver getInst]] >= 0} {
    continue
  }
  lappend early_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
}
set_clock_latency [expr {$early_insertion - $mean_insertion}] $early_pins
puts "concentrator clock: [llength $early_pins] sequencer port clock pins set [format %.2f [expr {$early_insertion - $mean_insertion}]] ns from the mean"

# Build both trees
# Liberty's fanout limit of 8 binds the clock nets too, so clusters take at most 8 sinks. The
# router's own option that builds pin latency as skew comes from tools/ as cts_options.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tool_options [expr {[info exists ::cts_options] ? $::cts_options : {}}]
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size 8 {*}$tool_options

# Time every pin by the tree
# The tree gives latency as skew to register pins only. What stands on a gate's pin is dropped, so
# the registers behind it are timed by the branch that the gate got.
unset_clock_latency $early_pins
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_clock_latency -digits 3
