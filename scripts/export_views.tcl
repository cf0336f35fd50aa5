# Routed views of one level for the project's own checks: the netlist without physical cells, and
# the wires extracted with the kit's rules and via resistances, scaled for each corner as sign-off
# scales them. The checks read these files,
# which a sign-off run leaves alone, and never the sign-off folder.

source [file dirname [info script]]/../flow/lib/common.tcl
open_stage $::env(EXPORT_STAGE)
if {![stage_marked routed]} {
  error "$block: $::env(EXPORT_STAGE) is not routed, so it has no wires to extract"
}
set out $::env(EXPORT_DIR)
file mkdir $out

# Leave out cells without a signal pin, such as fill, taps and decaps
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
write_verilog -remove_cells $physical $out/$block.v.new
file rename -force $out/$block.v.new $out/$block.v

# Extract once with the kit's rules and cut resistances, and write each corner's copy
kit_cut_resistances
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$block.nominal.spef
dict for {corner scale} $wire_cap_scale {
  scale_spef $out/$block.nominal.spef $out/${block}_$corner.spef $scale
}
file delete $out/$block.nominal.spef
puts "$block: views of $::env(EXPORT_STAGE) written to $out"
