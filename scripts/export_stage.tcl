# Netlist and wire estimate of a placed stage

source [file dirname [info script]]/../flow/lib/common.tcl
open_stage $::env(EXPORT_STAGE)

# Leave out cells without a signal pin, such as fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)

# Estimate every net's wires from the placement
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
puts "$block: netlist and placement estimate of $::env(EXPORT_STAGE) written"
