# Statistics lane timing ECO

# Repair slew and load, then setup and hold where they fail, on extracted wires. Setup repair on a
# lane that met setup resized clock buffers too, and hold repair to the full margin took 243
# buffers for 11 ps, which put utilization over 55%.
repair_design
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0.0
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin
}
