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
save_image -resolution 1.0 {*}$options $::env(IMAGE)
