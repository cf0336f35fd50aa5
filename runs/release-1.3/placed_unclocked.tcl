# Scratch: a functional register's clock pin taken off its net, for the placed check
read_db $::env(SRC)
set b [ord::get_db_block]
foreach inst [$b getInsts] {
  if {[string match u_control.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set it [$inst findITerm CLK]
    puts "spoiled: [$inst getName] CLK taken off [[$it getNet] getName]"
    $inst setDoNotTouch 0
    $it disconnect
    break
  }
}
write_db $::env(DST)
