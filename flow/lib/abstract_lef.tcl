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

# A level whose pins all stand on one edge (the lane) replaces the obstructions: the routing layers
# are closed, except a band along the pin edge that leaves the pins reachable from outside.
# TopMetal1 carries only the supply straps, which are pins, so the level above may route between
# them. A level with pins on several edges (the top) keeps the obstructions of the occupied layers.
if {[info exists obstruction_pin_band]} {
  set band [expr {$obstruction_pin_band}]
  set obstruction "  OBS\n"
  foreach layer $obstructed_layers {
    set bottom [expr {$layer eq $pin_layer ? $band : 0.0}]
    append obstruction "    LAYER $layer ;\n"
    append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {[$die xMin] / $dbu}] \
      [expr {[$die yMin] / $dbu + $bottom}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  }

  # Inside the band, only each pin's own column stays open, a layer spacing wider than the pin on
  # either side. Open between the pins, the band let the level above jog beside a pin over the
  # block's own vias there, which broke M2.b at ten pins (run 13).
  set spacing [[[ord::get_db_tech] findLayer $pin_layer] getSpacing]
  set columns {}
  foreach bterm [$block_db getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $pin_layer && [$box yMin] == [$die yMin]} {
          lappend columns [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
      }
    }
  }
  set columns [lsort -integer -index 0 $columns]
  set gaps 0
  set left [$die xMin]
  append obstruction "    LAYER $pin_layer ;\n"
  foreach column [concat $columns [list [list [$die xMax] [$die xMax]]]] {
    lassign $column open close
    if {$open > $left} {
      append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {$left / $dbu}] [expr {[$die yMin] / $dbu}] \
        [expr {$open / $dbu}] [expr {[$die yMin] / $dbu + $band}]]
      incr gaps
    }
    set left [expr {max($left, $close)}]
  }
  append obstruction "  END\n"
  puts "$block abstract: $pin_layer band closed in $gaps gaps around [llength $columns] pin columns"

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
} else {
  file rename -force $lef.raw $lef
}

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
        if {[$box yMin] == [$die yMin]} {
          set edge "south edge"
        } elseif {[$box yMax] == [$die yMax]} {
          set edge "north edge"
        } elseif {[$box xMin] == [$die xMin]} {
          set edge "west edge"
        } elseif {[$box xMax] == [$die xMax]} {
          set edge "east edge"
        } else {
          set edge "inside the outline"
        }
        set key "signal pins on $layer, $edge"
      }
      dict incr shapes $key
    }
  }
}
dict for {key count} $shapes {
  puts "$block abstract: $count $key"
}
puts "$block abstract written from $::env(ABSTRACT_STAGE): [file tail $lef]"
