# Statistics lane settings

# Floorplan
set bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
set aspect 1.5
set target_utilization 0.54
# Clock tree, hold buffers and repair added 12.1% to the scan netlist's cell area on the routed lane.
# Any growth from 1.07 to 1.15 rounds to the same 45 strap pitches of width.
set growth 1.10
# Keep the outer rails and the pins clear of the die edge by two sites and one row.
set core_margin_x 0.96
set core_margin_y 3.78

# TopMetal1 straps are the lane's supply pins, and the top continues them over the lanes. A pitch of
# 30.24 um (63 sites) with VDD at 7.56 um from the west edge, and a lane width that leaves a 20.16 um
# channel on the same pitch, keep every lane of a row on the top's straps.
set strap_pitch 30.24
set strap_offset 7.56
set strap_width 2.2
set channel_width 20.16

# Macros
set bank_halo 10.0
# Each bank keeps its halo from the core's side, and the middle channel takes the rest of the width.
set side_channel $bank_halo
# 27 rows between the strips leave an 82 um logic band under the north strip inside both halos.
set strip_gap_rows 27

# Pins
set pin_layer Metal2
set pin_pitch 3.84
set pin_group_gap 19.2

# Routing
set signal_layers Metal2-Metal5
# Keep tracks in hand for pin access, most on Metal2. The kit's usual 0.65, 0.5 and 0.15 left the
# mouth of the middle channel 70 tracks short at global route.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
# Fill cells alone, because the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Placement
set place_density 0.65
# Setup reads worse on global routes than on placed wires, so repair keeps slack in hand.
set setup_margin 0.2

# Scan outputs at the top
# A scan output runs from a lane register to the top's pin with only the top's budget from its own
# mean clock arrival (4.4 ns in func150), which the lane's clock pin and tree reach about 0.5 ns
# later. Repair here aims at that budget plus 0.5 ns, so that the top keeps its margin whatever
# buffers repair strings on the register's functional loads: those took one scan output from 2.43
# to 2.76 ns in the lane's view. The aim of func, 5.5 ns, left the lane's flow at -0.036 ns at
# scan_out[3] under the shorter period (run 58).
proc flow_constraints {} {
  set_output_delay {*}[at_mean_arrival core_clk] -max 4.9 [get_ports scan_out*]
}

# Scan
set scan_chains 4
set scan_chain_limit 1000

# Constraints
# Sign-off bounds the reset by set_max_delay alone, with no clocked budget.
set bounded_inputs {core_rst_n}

# Clock tree
set root_gate u_root_gate.u_cell
set clock_cluster_size 8
# A level's buffer is the smallest whose group of loads spans no more than its limit, in microns.
# A buf_4 drives eight gates over 300 um with an edge of about 0.13 ns at the typical corner, and
# uses 0.3 mW less in a lane than the buf_8 of the first release's leaf clusters.
set clock_level_spans {300 sg13g2_buf_4 700 sg13g2_buf_8 1e9 sg13g2_buf_16}
# A buf_2 before up to eight flops has about the delay of a leaf gate before its registers.
set clock_flop_buffer sg13g2_buf_2
set clock_group_span 120
# A leaf gate gets a buffer for each near group of its registers where they span more than the gate
# span, and one ahead of all of them where its edge at the routed registers is slower than the gate
# slew: a buf_2 where the group spans no more than a register group, else a buf_4. 0.21 ns at the
# slow corner is about 0.14 ns at the typical one.
set clock_spread_buffer sg13g2_buf_4
set clock_spread_driver sg13g2_buf_8
# Clock pins clocked late, by register buffers ahead of their leaf gates: the column check's sums
# by four, about 0.45 ns at the slow corner. Their comparators start at the read data registers,
# which the tree clocks about 0.5 ns after the banks. Two buffers left the lane's flow at -0.078 ns
# on these paths (run 50); a synthesis margin on the sums in their place cost 24 gated bits and put
# the lane's clock gating at 91.60%, under its 92% (run 54).
set late_clock_pins {u_column_sum.column_fail_sum*/CLK 4}
set clock_gate_span 150
set clock_gate_slew 0.21
set clock_early_window 0.1
# Hold into the banks needs a margin, which the tree and the banks' early read edges eat. At
# 0.1 ns sign-off read the worst hold at +0.133 ns, and the hold cells put the routed lane at
# 55.06% utilization, over the 55% bound (run 15). At 0.075 ns the repair put 1.2 ns of hold cells
# ahead of a wide net into the banks, which left their write data 0.1 ns of setup.
set hold_margin 0.07
# The routed lane's read-modify-write paths into the banks move by 0.2 ns from one placement to
# the next, so the ECO repairs setup up to the lane's target on extracted wires.
set eco_setup_margin 0.3
# Hold margin on the functional paths that do not end at a bank, where sign-off reads within a
# picosecond of the flow. Without it sign-off read a scan data path at +0.1007 ns behind the first release's tree
# and +0.1006 ns behind the query-built one. It takes about 300 more hold buffers. Behind the
# func150 build sign-off read the port inputs at +0.104 ns, under release 1.4's +0.115 ns, so the
# margin is 0.125 ns.
set hold_path_margin 0.125
# Hold margin of the scan data pins. The path margin on all 3,405 of them took 580 hold buffers and
# put the lane at 55.17%, over its 55% (run 58), and sign-off reads these pins within a picosecond
# of the flow, so they are padded only to release 1.4's +0.115 ns and a little more.
set scan_hold_margin 0.117
# Hold margin of the ECO's last pass at the banks' pins, which sign-off reads about 0.04 ns above
# the flow
set bank_hold_margin 0.085

# Abstract
# The level above sees Metal1 to Metal5 closed. Pins reach 1 um into the lane, and the Metal2
# obstruction starts 0.5 um beyond them, more than the layer's spacing.
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set obstruction_pin_band 1.5
