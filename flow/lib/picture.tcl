# Picture of a placed block

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Show cells and macros over the supply straps
set options {}
foreach control {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2 Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
# Mark the cells that match a pattern, with the wires hidden, and keep to an area of the die, where asked
if {[info exists ::env(HIGHLIGHT)]} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1} {
    lappend options -display_option [list Layers/$layer false]
  }
  foreach pattern $::env(HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}
# The viewer's session saves only what its window shows unless given an area, so it gets the die
set area {}
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
} elseif {[info exists ::env(HIGHLIGHT)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.0}]
save_image -resolution $resolution {*}$area {*}$options $::env(IMAGE)
