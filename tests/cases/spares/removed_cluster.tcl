# Spare cluster removed

read_db $::env(CASE_SOURCE)
set block_db [ord::get_db_block]

# Find the cells of the lane control cluster and the tie nets that they drive
set cells {}
set nets {}
foreach inst [$block_db getInsts] {
  if {[string match spare_control_* [$inst getName]]} {
    lappend cells $inst
    set tie [$inst findITerm L_LO]
    if {$tie ne "NULL" && [$tie getNet] ne "NULL"} {
      lappend nets [$tie getNet]
    }
  }
}
if {![llength $cells]} {
  error "no spare_control cells in $::env(CASE_SOURCE)"
}

# Delete them, with the stage's dont_touch lifted
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst $cells {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "spoiled: cluster control removed, [llength $cells] cells and [llength $nets] tie nets"

write_db $::env(CASE_TARGET)
