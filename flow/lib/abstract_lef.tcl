# Physical view of a hardened block

source [file dirname [info script]]/common.tcl
read_views
read_db $block_dir/$::env(ABSTRACT_STAGE).odb

set block_db [ord::get_db_block]
set dbu [expr {double([$block_db getDbUnitsPerMicron])}]
set die [$block_db getDieArea]

# Write the abstract with pins and supply straps as drawn
set lef $::env(ABSTRACT_DIR)/$block.lef
write_abstract_lef -bloat_occupied_layers $lef.raw

# Replace its obstructions: the routing layers are closed, except a band along the pin edge that
# leaves the pins reachable from outside. TopMetal1 carries only the supply straps, which are pins,
# so the level above may route between them.
set band [expr {$obstruction_pin_band}]
set obstruction "  OBS\n"
foreach layer $obstructed_layers {
  set bottom [expr {$layer eq $pin_layer ? $band : 0.0}]
  append obstruction "    LAYER $layer ;\n"
  append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {[$die xMin] / $dbu}] \
    [expr {[$die yMin] / $dbu + $bottom}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
}
append obstruction "  END\n"

set file [open $lef.raw]
set text [read $file]
close $file
if {![regsub "  OBS\n.*?  END\n(END $block\n)" $text "$obstruction\\1" text]} {
  error "no obstruction section in $lef.raw"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
file delete $lef.raw

# Report signal pins by edge and supply pins by layer
set shapes [dict create]
foreach bterm [$block_db getBTerms] {
  set supply [[$bterm getNet] isSpecial]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
          continue
        }
        set key "[$bterm getName] straps of full height on $layer"
      } else {
        set key "signal pins on $layer, [expr {[$box yMin] == [$die yMin] ? "south edge" : "off the south edge"}]"
      }
      dict incr shapes $key
    }
  }
}
dict for {key count} $shapes {
  puts "$block abstract: $count $key"
}
puts "$block abstract written from $::env(ABSTRACT_STAGE): [file tail $lef]"
