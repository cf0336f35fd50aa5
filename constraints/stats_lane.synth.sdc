# Statistics lane, synthesis margins

# Read-modify-write into the banks
# A bank holds its data pins 1.0 ns past its clock at the slow corner, so hold repair pads the first
# line's short paths into them, and the padding sits on the adders' paths as well. The tree also
# clocks the read data registers about 0.5 ns after the banks. Synthesis therefore builds the
# adders for 3.8 ns.
set_max_delay 3.8 -to [get_pins -hierarchical {*u_macro/A_DIN*}]

# Column check
# The check's comparators start at the same late read data registers. A 5.0 ns margin on the sums
# here made synthesis keep 24 of their bits out of the clock gates, so the layout clocks the sums
# late instead (flow/stats_lane/setup.tcl, late_clock_pins).
