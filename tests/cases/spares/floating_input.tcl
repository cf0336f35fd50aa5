# Spare input left floating

read_db $::env(CASE_SOURCE)
set block_db [ord::get_db_block]

# Take the NAND's second input off its tie net, with the stage's dont_touch lifted
set inst [$block_db findInst spare_control_nand2]
if {$inst eq "NULL"} {
  error "no spare_control_nand2 in $::env(CASE_SOURCE)"
}
set iterm [$inst findITerm B]
set net [$iterm getNet]
$inst setDoNotTouch 0
if {$net ne "NULL"} {
  $net setDoNotTouch 0
}
$iterm disconnect
puts "spoiled: spare_control_nand2 B taken off [expr {$net eq "NULL" ? "no net" : [$net getName]}]"

write_db $::env(CASE_TARGET)
