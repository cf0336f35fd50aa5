# Spare output on a functional net

read_db $::env(CASE_SOURCE)
set block_db [ord::get_db_block]

# Find the first register of lane control and its data net
set net NULL
foreach inst [$block_db getInsts] {
  if {[string match u_control.* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    set net [[$inst findITerm D] getNet]
    break
  }
}
set spare [$block_db findInst spare_control_inv1]
if {$net eq "NULL" || $spare eq "NULL"} {
  error "no lane control register or no spare_control_inv1 in $::env(CASE_SOURCE)"
}

# Let the spare inverter drive that net as well, with the stage's dont_touch lifted
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
puts "spoiled: spare_control_inv1 Y drives [$net getName], the D input of [$inst getName]"

write_db $::env(CASE_TARGET)
