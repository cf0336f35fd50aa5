# Metal-only ECO trial on a scratch copy of the routed top (release 1.3)
#
# Run from the checkout's root as a layout script, with the top's layout environment (the
# variables that flow/concentrator/rules.mk passes as TOP_LAYOUT_ENV) and BLOCK_DIR on a scratch
# copy of build/concentrator. It reads the routed top (12_eco), picks by query one functional net
# beside the register block's first spare cluster whose load has setup slack to spare, and puts
# the cluster's buf1, inv1 and inv4 in series in front of that load, so that the logic stays as it
# was. The three spare inputs leave their tie nets, and only the touched nets are routed again:
# no cell is added, moved or removed. It writes 13_metal_trial.odb and .def beside the start.

source flow/lib/common.tcl
open_stage 12_eco $timing_corners
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
stage_parasitics
report_stage 13_metal_trial_before

set cluster register_block
set chain {buf1 A X inv1 A Y inv4 A Y}
set reach [expr {60 * $dbu}]
set min_setup 3.0
set min_hold 0.2

# Centre of the cluster's buffer
set anchor [$block_db findInst spare_${cluster}_buf1]
if {$anchor eq "NULL"} {
  error "metal trial: no spare_${cluster}_buf1"
}
set box [$anchor getBBox]
set cx [expr {([$box xMin] + [$box xMax]) / 2}]
set cy [expr {([$box yMin] + [$box yMax]) / 2}]

# Candidates: input pins of functional combinational gates within reach, on small signal nets
# that no spare touches, sorted by distance from the cluster
set candidates {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name] || ![regexp {^sg13g2_(nand|nor|and|or|a2|o2|xor|xnor|mux)} $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$distance > $reach} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]
        || [llength [$net getITerms]] > 4 || [llength [$net getBTerms]] > 0} {
      continue
    }
    lappend candidates [list $distance $name [[$iterm getMTerm] getName] $iterm]
  }
}
set candidates [lsort -integer -index 0 [lsort -index 1 $candidates]]
puts "metal trial: [llength $candidates] candidate pins within [expr {$reach / $dbu}] um of spare_${cluster}_buf1"

# The nearest pin whose setup slack at the slow corner and hold slack at the fast corner both
# leave room for three more stages
set pick {}
foreach candidate $candidates {
  lassign $candidate distance name pin_name iterm
  set pin [get_pins $name/$pin_name]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {[string is double -strict $setup] && [string is double -strict $hold]
      && $setup >= $min_setup && $hold >= $min_hold} {
    set pick [list $name $pin_name $iterm $setup $hold]
    break
  }
}
if {$pick eq {}} {
  error "metal trial: no pin with setup slack of $min_setup ns and hold slack of $min_hold ns"
}
lassign $pick name pin_name sink setup hold
set net [$sink getNet]
puts "metal trial: load $name/$pin_name on net [$net getName], setup $setup ns, hold $hold ns"

# Open an incremental route, then rewire: net -> buf1 -> inv1 -> inv4 -> load
global_route -start_incremental
set touched [list $net]
set previous $net
set step 0
foreach {kind in out} $chain {
  set spare [$block_db findInst spare_${cluster}_$kind]
  set spare_in [$spare findITerm $in]
  set tie [$spare_in getNet]
  if {$tie eq "NULL" || ![string match spare_${cluster}_low* [$tie getName]]} {
    error "metal trial: [$spare getName]/$in is not on its cluster's tie net"
  }
  if {[lsearch -exact $touched $tie] < 0} {
    lappend touched $tie
  }
  # A used spare is a functional cell: it leaves the spares' dont_touch mark, and its tie net
  # keeps the mark once the input is off it
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
  $spare_in disconnect
  $tie setDoNotTouch 1
  $spare_in connect $previous
  incr step
  set next [odb::dbNet_create $block_db metal_trial_n$step]
  [$spare findITerm $out] connect $next
  lappend touched $next
  set previous $next
  puts "metal trial: [$spare getName] $in from [$tie getName]"
}
$sink disconnect
$sink connect $previous

foreach touched_net $touched {
  set wire [$touched_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal trial: nets routed again: [lmap n $touched {$n getName}]"
global_route -end_incremental
detailed_route -output_drc $block_dir/13_metal_trial.drc.rpt -verbose 1
check_antennas
save_stage 13_metal_trial

# Time the changed top on extracted wires
stage_parasitics
set pin [get_pins $name/$pin_name]
puts [format "metal trial: load %s/%s after the change, setup %s ns, hold %s ns" $name $pin_name \
  [get_property $pin slack_max] [get_property $pin slack_min]]
report_stage 13_metal_trial
report_spares
