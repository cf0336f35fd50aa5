# Concentrator settings before the global route

set block_db [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_diode]

# Keep the trunk on its layers for this route
set trunk_nets {core_clk_trunk core_clk_spine}
foreach net [$block_db getNets] {
  if {[regexp {^u_clock_early_[0-9]+_clock$} [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
keep_on_layers $trunk_nets $trunk_layers

# Add a diode on a net at a place that legalisation settles
proc add_diode {name net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Diodes at the lane boundary
# The router's antenna check sees a lane only through its abstract, which sums each pin's gates and
# diffusion but not where they join the metal. A diode on the top's side of every net that crosses
# a lane edge protects the gates on both sides: one in the spine in front of each lane input, and
# one beside each top gate that a lane output drives.
set row_height_dbu [dbu $row_height]
set diodes 0
foreach name $lanes {
  set lane [$block_db findInst $name]
  set box [$lane getBBox]
  set facing_south [expr {[$lane getOrient] eq "R0"}]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [$pin xMin]
      set y [expr {$facing_south ? [$box yMin] - 2 * $row_height_dbu : [$box yMax] + $row_height_dbu}]
      add_diode "antenna_${name}_[incr diodes]" $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set place [$inst getBBox]
      add_diode "antenna_${name}_[incr diodes]" $net [$place xMin] [$place yMin]
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "concentrator route: $diodes diodes at the lane boundary"
