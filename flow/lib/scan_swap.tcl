# Scan flop swap

source [file dirname [info script]]/common.tcl
open_stage 1_floorplan

# Swap every plain flop for its scan twin before the grid exists
set block_db [ord::get_db_block]
set scan_enable [$block_db findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
foreach inst [$block_db getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twin $name]]
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block_db $twin ${inst_name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable

  # Keep the flop in its fence or group
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}

# Give inferred clock gates scan_en as their test enable, in place of the tie cell
set gates 0
foreach gate [instances_of sg13g2_slgcp_1] {
  set test_enable [$gate findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $swapped flops, $gates clock gates moved onto scan_en"
save_stage 2_scan
