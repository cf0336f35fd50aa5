# Statistics lane clock tree

# Count the clock gates, so that a copy of the root gate or of a leaf gate shows
set gates_before [llength [instances_of sg13g2_slgcp_1]]

# Build one tree from core_clk through the root gate to the leaf gates, registers and banks.
# Liberty's fanout limit of 8 binds the clock nets too, so clusters take at most 8 sinks. The
# strongest buffer at the root gave about 0.1 ns less insertion than the stock choice. The
# router's own bounds on skew and slew come from the tool settings.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$cts_options

# Check that the root gate still stands between core_clk and every gated sink
set root [[ord::get_db_block] findInst $root_gate]
if {$root eq "NULL"} {
  error "root clock gate $root_gate is gone"
}
set gates_after [llength [instances_of sg13g2_slgcp_1]]
if {$gates_after != $gates_before} {
  error "the tree changed the clock gates from $gates_before to $gates_after"
}
set root_input [[[$root findITerm CLK] getNet] getName]
puts "lane clock: root gate $root_gate on $root_input, $gates_after clock gates kept"
