# Statistics lane power grid

# Join cell and bank supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal5 straps and full-height TopMetal1 straps that become the lane's pins
set core_offset [expr {$strap_offset - $core_margin_x}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Add a Metal5 pair every 16 rows, which takes about 3% of the layer's tracks. Each strap is centred
# between two rails, so that the rails' via stacks to TopMetal1 pass beside it. Straps of 1.8 um
# left no room for them and broke the rails' connection.
set row_height 3.78
set rail_strap_width 1.0
set rail_strap_offset [expr {4 * $row_height + ($row_height - $rail_strap_width) / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $rail_strap_width -pitch [expr {16 * $row_height}] \
  -offset $rail_strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $core_offset \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Bank grid: Metal5 straps across the banks' Metal4 supply pins, six pairs over a bank's 118.78 um
define_pdn_grid -name banks -macro -cells $bank_master -halo $bank_halo -starts_with POWER
add_pdn_stripe -grid banks -layer Metal5 -width 1.8 -pitch 20.16 -offset 5.04 -starts_with POWER
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
