# Statistics lane spare cells

# Unit clusters by name, each at the registers under its instance prefix
set spare_units {
  control u_control
  limits u_limits
  column_sum u_column_sum
  histogram u_histogram
  fail_log u_fail_log
}

# Grid clusters on a diamond lattice, in um from the core's lower left corner
set spare_pitch 360.0
set spare_phase {180.0 0.0}

# Every register lies within this Manhattan distance of a cluster, in um. The check allows 200 um,
# and the rest is kept for legalisation after the tree. Each 5 um less takes about one more
# cluster, which the lane's utilization bound cannot spare.
set spare_radius 195.0

# Keep-out around the banks, as the rows are cut
set spare_halo $bank_halo
