# Netlist for the equivalence check

source [file dirname [info script]]/../flow/lib/common.tcl
read_views
read_db $block_dir/$::env(CHECK_STAGE).odb

# Take the scan outputs off, which the RTL ties low
set block_db [ord::get_db_block]
set removed 0
foreach bterm [$block_db getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
write_verilog $::env(NETLIST_OUT)
puts "$block netlist of $::env(CHECK_STAGE) written without $removed scan outputs"
