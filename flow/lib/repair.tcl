# Port buffers and design repair

source [file dirname [info script]]/common.tcl
open_stage 5_stitch

# Give every tied pin its own tie cell beside it
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Share tie cells along a macro's pin edge. The tied pins of a bank (BIST inputs, bit masks) stand
# a few microns apart in one row, so one tie cell serves several of them: up to seven, one under
# the Liberty fanout limit of eight as for the spares' tie cells, within a short stretch of the
# edge. The tie cell nearest the middle of each group stays, and the others go with their nets.
# Each shared net is marked dont_touch, since repair would else give every pin its tie cell again.
set tie_group_size 7
set tie_group_span 30.0

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc share_macro_ties {size span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span_dbu [expr {round($span * $dbu)}]
  # Tie cells whose net has exactly one load, a macro pin, by macro, tie master and pin side
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set load [lindex $loads 0]
    set macro [$load getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    lassign [pin_centre $load] x y
    dict lappend groups [list [$macro getName] $master $y] [list $x $inst $net $load]
  }
  set before 0
  set after 0
  dict for {key entries} $groups {
    set entries [lsort -integer -index 0 $entries]
    incr before [llength $entries]
    set group {}
    foreach entry [concat $entries [list {}]] {
      if {[llength $group] && ([llength $entry] == 0 || [llength $group] == $size ||
                               [lindex $entry 0] - [lindex $group 0 0] > $span_dbu)} {
        incr after
        # Keep the tie cell nearest the middle of the group's pins
        set middle [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
        set keep [lindex [lsort -integer -index 0 [lmap member $group {
          lassign $member x inst
          list [expr {abs([lindex [$inst getLocation] 0] - $middle)}] $member
        }]] 0 1]
        lassign $keep x keep_inst keep_net
        foreach member $group {
          lassign $member x inst net load
          if {$inst eq $keep_inst} {
            continue
          }
          $load disconnect
          $load connect $keep_net
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
        }
        $keep_net setDoNotTouch 1
        set group {}
      }
      if {[llength $entry]} {
        lappend group $entry
      }
    }
  }
  puts [format "ties: %d tie cells on macro pins shared as %d, at most %d pins within %.0f um each" \
    $before $after $size $span]
}

share_macro_ties $tie_group_size $tie_group_span

# Buffer the ports, then fix slew, load and fanout on placed wires
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
estimate_parasitics -placement
repair_design
save_stage 6_repair
