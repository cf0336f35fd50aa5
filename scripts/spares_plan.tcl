# Spare cell plan

# Cells of one cluster by kind, with the master of each
set spare_mix {
  inv1 sg13g2_inv_1
  inv4 sg13g2_inv_4
  buf1 sg13g2_buf_1
  buf4 sg13g2_buf_4
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  a21oi sg13g2_a21oi_1
  xor2 sg13g2_xor2_1
  xnor2 sg13g2_xnor2_1
  mux2 sg13g2_mux2_1
  dly sg13g2_dlygate4sd3_1
  flop sg13g2_sdfrbpq_1
  gate sg13g2_slgcp_1
  tie0 sg13g2_tielo
  tie1 sg13g2_tielo
  tie2 sg13g2_tielo
  tie3 sg13g2_tielo
}

# Input pins of each logic master, all tied low
set spare_inputs {
  sg13g2_inv_1 {A}
  sg13g2_inv_4 {A}
  sg13g2_buf_1 {A}
  sg13g2_buf_4 {A}
  sg13g2_nand2_1 {A B}
  sg13g2_nor2_1 {A B}
  sg13g2_a21oi_1 {A1 A2 B1}
  sg13g2_xor2_1 {A B}
  sg13g2_xnor2_1 {A B}
  sg13g2_mux2_1 {A0 A1 S}
  sg13g2_dlygate4sd3_1 {A}
  sg13g2_sdfrbpq_1 {CLK D RESET_B SCD SCE}
  sg13g2_slgcp_1 {CLK GATE SCE}
}
set spare_tie_pin L_LO

# Tie nets by cluster and number. They are named apart from their tie cells, because a Verilog
# module keeps nets and instances in one name space, and netlist readers stop on the clash.
set spare_tie_net spare_%s_low%s

# Unit clusters of each level, and the total with the grid's as the spare stage placed them. The
# grid follows the registers, so the totals are those of release 2.1's placement (run 67), against
# release 1.3's 22 and 64.
set spare_units(stats_lane) {control limits column_sum histogram fail_log}
set spare_units(concentrator) {register_block register_block2 register_block3 register_block4 bin_merge step_path
  crossbar site0_parser site0_unpack site1_parser site1_unpack site2_parser site2_unpack site3_parser site3_unpack}
set spare_clusters(stats_lane) 19
set spare_clusters(concentrator) 67

# Limits
# The kit's default_max_fanout
set spare_tie_fanout 8
set spare_distance_limit 200.0
set spare_area_limit 3.0
set spare_utilization {54.0 1.0}

# Cluster names that a level must hold: its units, then the grid's g00, g01 and on
proc spare_cluster_names {level} {
  set names $::spare_units($level)
  for {set index 0} {[llength $names] < $::spare_clusters($level)} {incr index} {
    lappend names [format g%02d $index]
  }
  return $names
}
