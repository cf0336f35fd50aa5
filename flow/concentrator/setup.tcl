# Concentrator settings

set lane_master stats_lane
set buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Floorplan
set row_height 3.78
set site_width 0.48
# The plan's die height of 2.22 mm sets the spine between the two rows of lanes.
set die_height 2220.0
set side_margin 9.6
# The channel east of the buffers carries the register port and the northern sites' buses down to
# the spine on Metal2 and Metal4, which the buffers block.
set head_channel 67.2
set planned_channel 20.0
set max_channel 30.0
# The channel between the southern lanes has no rows, so the southern lanes stand three rows up. Two
# rows below them, near the channel, take the buffers of the clock, reset and lane scan pins there.
set entry_rows 3
set entry_reach 100.0
# Rows under each reorder buffer that hold its read registers
set read_band_rows 6

# Power bands
# A band along the north and the south edge holds, from the lane edge outwards: the landing of the
# outer rail's straps on their jumpers, the inner bus and the outer bus. Gaps are the TopMetal1
# spacing of 1.64 um rounded up, and a landing holds four rows of TopVia1 cuts.
set bus_width 20.0
set bus_gap 1.7
set landing_gap 0.6
set landing_height 4.2
set edge_gap 1.0

# Sequencer port registers, kept within reach of the east edge on an early clock branch
set port_register_patterns {*u_step_path*cmd_capture* *u_bin_merge*bin_out*}
set port_reach 100.0

# Clock tree
set clock_trunk_buffer sg13g2_buf_16
set clock_leaf_buffer sg13g2_buf_8
set clock_cluster_size 8
# Stage delays at the slow corner that balance a branch, as the clock plan derives its budgets
set clock_gate_delay 0.30
set clock_buffer_delay 0.23
# A level's buffer is the smallest whose group of loads spans no more than its limit, in microns
set clock_level_spans {300 sg13g2_buf_4 700 sg13g2_buf_8 1e9 sg13g2_buf_16}
set clock_flop_buffer sg13g2_buf_2
set clock_group_span 120
set clock_spread_buffer sg13g2_buf_4
set clock_gate_span 150
set clock_gate_slew 0.21
set root_gate {}
# Mean arrival of each region's core_clk registers at the slow corner on placed wires, from the
# tree of the first release, so that the lanes' clock pins and the sequencer port keep their timing
# against the top's registers. Holding the east region at the others' mean instead moved the mean
# 0.1 ns later at the fast corner, which the sequencer outputs' hold in the shift mode could not pay,
# and giving each unit whole to one region put a register port's registers 0.53 ns before the mean.
set clock_region_means {head 2.079 west 2.132 east 1.700}
set clock_mean_window 0.05
# Mean arrival of the sequencer output registers at the slow corner on placed wires, which read
# about 0.3 ns later than the routed tree. From their clock pins to the port takes about 0.8 ns at
# the slow corner, so the routed arrival of about 1.1 ns leaves about 0.15 ns of the func150
# budget and the same at the fast corner's shift hold, scaled by their ratio. Small buffers step it.
# The routed branch reads about 0.22 ns under this target (1.30 ns for 1.49 in run 58), and the
# data path then needed hold buffers, whose slow delay is about 2.8 times their fast one against
# about 2.4 for clock buffers: run 58 kept func150 setup +0.049 ns and shift hold +0.001 ns. At
# 1.75 the branch takes that delay in clock buffers and the data path needs none.
set sequencer_output_clock 1.75
set sequencer_delay_buffer sg13g2_buf_1
set clock_delay_buffer sg13g2_buf_4
# Repeaters of the early branch stand about this far apart, in microns.
set early_hop 650.0
# The channel trunk, the spine net and the early branch run on the upper layers
set trunk_layers Metal5-TopMetal1

# Routing
set signal_layers Metal2-TopMetal1
# Tracks kept in hand for pin access. Metal3, the spine's main horizontal layer, keeps a quarter:
# with 0.65, 0.5 and 0.15 the first trial left 102 tracks over in the spine west of the channel.
set layer_adjustments {Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
# The router passed at a 10% margin a net into a lane that sign-off read at a ratio of 218.76
# against 200 on Metal3 (run 13): its view of a lane pin counts less than the layout holds.
set antenna_margin 30
# Share of the antenna limit above which a lane input gets a diode at its pin in the ECO. At 0.9
# the stricter deck read a ratio of 236.55 on a net into lane 1's scan_in[2] (run 54).
set antenna_pin_share 0.8
# Fill cells alone, because the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Keep nets on a range of layers where the router can. OpenROAD has no such setting for one net,
# so this does nothing unless the router's options define it.
proc keep_on_layers {nets layers} {}

# Placement
set place_density 0.60
# Strips in front of the lanes' pins, reaching this far past the outer pins, in microns, and placed
# at this percentage at most. Strips of 20 um over the whole lane width still left one gcell edge
# over in front of lane 0.
set pin_front_depth 40.0
set pin_front_reach 20.0
set pin_front_density 50

# ECO
# Repair after routing keeps setup slack in hand for the wires that it routes again: 0.05 ns at the
# ports, for which sign-off read 20 ps less than the flow in run 15, and 0.2 ns inside the top, where
# flat timing read the register block's read data at 0.06 ns with the smaller margin. Hold repair
# spends setup down to the smaller one, which the sequencer outputs' hold in the shift mode needs.
set eco_port_setup_margin 0.05
set eco_setup_margin 0.2
# Output budget of the sequencer port, as the constraints give it
set sequencer_output_budget 4.333

# The sequencer outputs' hold in the shift mode, from the mean clock arrival, is left to their
# delayed clock leaves. Timed here from the ECO's own reference, which stood about 0.07 ns later than
# sign-off's at the fast corner, hold repair sized their port buffers down and sign-off read
# func150 setup at -0.003 ns with shift hold at +0.033 ns (run 61).
# Hold margin of the ECO's second hold pass, on every path but the sequencer outputs. Without it
# sign-off read the top's worst hold at +0.044 ns and flat timing at +0.048 ns, on a reorder
# buffer's write address, under release 1.4's flat +0.061 ns (run 57).
set eco_hold_margin 0.07

# Scan
set scan_chains 8
set scan_chain_limit 1000

# Constraints
# Sign-off bounds both resets by set_max_delay alone, with no clocked budget.
set bounded_inputs {core_rst_n rx_rst_n}

# Microns from database units and back
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap a coordinate down or up to a grid, in microns
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# TopMetal1 edges of a master's supply pins of one type, sorted from west to east
proc supply_straps {master type} {
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne $type} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "TopMetal1"} {
          lappend edges [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return [lsort -integer -index 0 [lsort -unique $edges]]
}

# Registers whose names match any of the patterns
proc registers_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Port registers and the clock gates that clock nothing else
proc port_clock_group {patterns} {
  set registers [registers_matching $patterns]
  set gates {}
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $gates [$driver getInst]] >= 0} {
      continue
    }
    set gate [$driver getInst]
    set only_ports 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $registers [$load getInst]] < 0} {
        set only_ports 0
      }
    }
    if {$only_ports} {
      lappend gates $gate
    }
  }
  return [concat $registers $gates]
}

# Pins as release 1.2's abstract has them
set released_pins [file normalize $flow_dir/../runs/release-1.2/concentrator.pins.lef]
