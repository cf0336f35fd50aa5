# Concentrator spare cells

# Unit clusters by name, each at the registers under its instance prefix
# The register block takes four, since a new readable field is the likeliest fix there
set spare_units {
  register_block u_register_block
  register_block2 u_register_block
  register_block3 u_register_block
  register_block4 u_register_block
  bin_merge u_bin_merge
  step_path u_step_path
  crossbar u_crossbar
}
foreach site {0 1 2 3} {
  lappend spare_units site${site}_parser u_site$site.u_parser site${site}_unpack u_site$site.u_unpack
}

# Grid clusters on a diamond lattice, in um from the core's lower left corner
set spare_pitch 300.0
set spare_phase {0.0 75.0}

# Every register lies within this Manhattan distance of a cluster, in um. The check allows 200 um,
# and the rest is kept for legalisation after the tree.
set spare_radius 185.0

# Keep-out around the macros, the widest that the rows are cut by
set spare_halo 4.0
