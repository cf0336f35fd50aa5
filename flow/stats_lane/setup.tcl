# Statistics lane settings

# Floorplan
set bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
set aspect 1.5
set target_utilization 0.54
# Clock tree, hold buffers and repair add about 15% to the scan netlist's cell area.
set growth 1.15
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
# 27 rows between the strips leave an 82 um logic band under the north strip inside both halos.
set strip_gap_rows 27

# Pins
set pin_layer Metal2
set pin_pitch 3.84
set pin_group_gap 19.2

# Routing
set signal_layers Metal2-Metal5

# Placement
set place_density 0.65

# Scan
set scan_chains 4
set scan_chain_limit 1000

# Constraints
# Sign-off bounds the reset by set_max_delay alone, with no clocked budget.
set bounded_inputs {core_rst_n}
