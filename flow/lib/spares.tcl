# Spare cell clusters

source [file dirname [info script]]/common.tcl
open_stage 7_place
source $flow_dir/$block/spares.tcl

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set radius [expr {round($spare_radius * $dbu)}]

# Cells of a cluster in its two rows, from west to east, by kind and master. Each tie cell stands
# among the inputs that it holds low.
set cluster_rows {
  {flop sg13g2_sdfrbpq_1 tie0 sg13g2_tielo mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 tie1 sg13g2_tielo
    inv1 sg13g2_inv_1 a21oi sg13g2_a21oi_1}
  {gate sg13g2_slgcp_1 tie2 sg13g2_tielo dly sg13g2_dlygate4sd3_1 xnor2 sg13g2_xnor2_1 buf4 sg13g2_buf_4
    tie3 sg13g2_tielo inv4 sg13g2_inv_4 buf1 sg13g2_buf_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1}
}
# The Liberty fanout limit of a tie cell is 8
set tie_fanout 7

# Cluster size
set cluster_width 0
set cluster_cells 0
foreach cells $cluster_rows {
  set width 0
  foreach {kind master} $cells {
    incr width [[[ord::get_db] findMaster $master] getWidth]
    incr cluster_cells
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# Row pieces by height
set row_pieces [dict create]
foreach row [$block_db getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] \
    [[$row getSite] getWidth] [$row getOrient]]
}
set row_step [[[lindex [$block_db getRows] 0] getSite] getHeight]
set row_bottoms [lsort -integer [dict keys $row_pieces]]

# Keep-outs: macros with their halo, placement blockages, exclusive regions and fixed cells
set keepouts {}
set halo [expr {round($spare_halo * $dbu)}]
foreach inst [$block_db getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block_db getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block_db getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Find the free spot nearest to a cluster centre: the lower left corner of two abutting rows of the
# cluster's width, on the site grid, clear of every keep-out
proc free_spot {x y} {
  set width $::cluster_width
  set step $::row_step
  set best {}
  set best_cost 0
  foreach bottom $::row_bottoms {
    set top [expr {$bottom + $step}]
    if {![dict exists $::row_pieces $top]} {
      continue
    }
    set dy [expr {abs($top - $y)}]
    if {[llength $best] && $dy >= $best_cost} {
      continue
    }
    set band {}
    foreach box $::keepouts {
      lassign $box xl yl xh yh
      if {$yl < $bottom + 2 * $step && $yh > $bottom} {
        lappend band $box
      }
    }
    foreach lower [dict get $::row_pieces $bottom] {
      lassign $lower lower_min lower_max origin site lower_orient
      foreach upper [dict get $::row_pieces $top] {
        lassign $upper upper_min upper_max upper_origin upper_site upper_orient
        set low [expr {max($lower_min, $upper_min)}]
        set high [expr {min($lower_max, $upper_max) - $width}]
        if {$high < $low || $upper_site != $site} {
          continue
        }

        # The nearest place lies at the wanted one or against an edge
        set wanted [list [expr {$x - $width / 2}] $low $high]
        foreach box $band {
          lappend wanted [lindex $box 2] [expr {[lindex $box 0] - $width}]
        }
        foreach want $wanted {
          set sites [expr {($want - $origin) / double($site)}]
          foreach left [list [expr {$origin + int(floor($sites)) * $site}] [expr {$origin + int(ceil($sites)) * $site}]] {
            if {$left < $low || $left > $high || ($left - $upper_origin) % $site} {
              continue
            }
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {[llength $best] && $cost >= $best_cost} {
              continue
            }
            set clear 1
            foreach box $band {
              if {$left < [lindex $box 2] && $left + $width > [lindex $box 0]} {
                set clear 0
                break
              }
            }
            if {$clear} {
              set best [list $left $bottom $lower_orient $upper_orient]
              set best_cost $cost
            }
          }
        }
      }
    }
  }
  if {![llength $best]} {
    error [format "no free spot for a spare cluster near %.1f %.1f um" [expr {$x / double($::dbu)}] \
      [expr {$y / double($::dbu)}]]
  }
  return $best
}

# Registers: flip-flops of the design, by name and centre
proc is_flop {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]}]
}

set registers {}
foreach inst [$block_db getInsts] {
  if {[is_flop [$inst getMaster]]} {
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![llength $registers]} {
  error "no registers to cover with spare cells"
}

# Indices of the registers within the radius of a point
proc covered_by {x y} {
  set found {}
  set index 0
  foreach register $::registers {
    if {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y) <= $::radius} {
      lappend found $index
    }
    incr index
  }
  return $found
}

# Place a cluster at the free spot nearest to a point, tie its inputs low and record where each cell
# stands, and return its centre
set clusters {}
set spare_cells {}
proc add_cluster {name x y} {
  set block_db [ord::get_db_block]
  lassign [free_spot $x $y] left bottom lower_orient upper_orient
  set ties {}
  set inputs {}
  foreach cells $::cluster_rows orient [list $lower_orient $upper_orient] offset {0 1} {
    set cell_x $left
    set cell_y [expr {$bottom + $offset * $::row_step}]
    foreach {kind master} $cells {
      set master_db [[ord::get_db] findMaster $master]
      set inst [odb::dbInst_create $block_db $master_db spare_${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      odb::dbStringProperty_create $inst spare_cluster $name
      odb::dbStringProperty_create $inst spare_master $master
      odb::dbStringProperty_create $inst spare_orient $orient
      odb::dbIntProperty_create $inst spare_x $cell_x
      odb::dbIntProperty_create $inst spare_y $cell_y
      lappend ::spare_cells $inst
      incr cell_x [$master_db getWidth]
      if {[string match tie* $kind]} {
        # A net may not share its cell's name, which a Verilog netlist cannot hold
        set net [odb::dbNet_create $block_db spare_${name}_low[string range $kind 3 end]]
        [$inst findITerm L_LO] connect $net
        lappend ties $net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  # Tie the inputs in order along the rows, each tie cell taking the next few
  if {[llength $inputs] > $::tie_fanout * [llength $ties]} {
    error "[llength $inputs] spare inputs for [llength $ties] tie cells"
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$index / $::tie_fanout}]]
    incr index
  }

  set top [expr {$bottom + 2 * $::row_step}]
  lappend ::keepouts [list $left $bottom [expr {$left + $::cluster_width}] $top]
  set centre [list [expr {$left + $::cluster_width / 2}] [expr {$bottom + $::row_step}]]
  lappend ::clusters [list $name {*}$centre]
  puts [format "spare cluster %s: %.2f %.2f um, %d cells" $name [expr {$left / double($::dbu)}] \
    [expr {$bottom / double($::dbu)}] $::cluster_cells]
  return $centre
}

# Mark the registers that a cluster covers
set uncovered [dict create]
for {set index 0} {$index < [llength $registers]} {incr index} {
  dict set uncovered $index 1
}
proc cover {x y} {
  foreach index [covered_by $x $y] {
    dict unset ::uncovered $index
  }
}

# Unit clusters at the centroid of each unit's registers
foreach {name prefix} $spare_units {
  set members [lmap register $registers {
    expr {[string match $prefix.* [lindex $register 0]] ? $register : [continue]}
  }]
  if {![llength $members]} {
    error "no registers under $prefix for spare cluster $name"
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap register $members {lindex $register 1}]] / double([llength $members]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap register $members {lindex $register 2}]] / double([llength $members]))}]
  cover {*}[add_cluster $name $x $y]
}

# Lattice points over the core, each moved to its nearest free spot. The lattice reaches half a
# pitch past the core's edges, because registers along an edge between two points can lie beyond
# the radius of both.
set core [$block_db getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set half [expr {$pitch / 2}]
lassign $spare_phase phase_x phase_y
set phase_x [expr {round($phase_x * $dbu)}]
set phase_y [expr {round($phase_y * $dbu)}]
set points {}
set line [expr {-int(ceil(($phase_y + $half) / double($half)))}]
for {} {[$core yMin] + $phase_y + $line * $half <= [$core yMax] + $half} {incr line} {
  set y [expr {[$core yMin] + $phase_y + $line * $half}]
  if {$y < [$core yMin] - $half} {
    continue
  }
  set offset [expr {($phase_x + ($line % 2) * $half) % $pitch - $pitch}]
  for {set x [expr {[$core xMin] + $offset}]} {$x <= [$core xMax] + $half} {incr x $pitch} {
    if {$x >= [$core xMin] - $half} {
      lappend points [lrange [free_spot $x $y] 0 1]
    }
  }
}
set candidates {}
foreach point [lsort -unique $points] {
  lassign $point left bottom
  set x [expr {$left + $cluster_width / 2}]
  set y [expr {$bottom + $row_step}]
  lappend candidates [list $x $y [covered_by $x $y]]
}

# Take lattice points greedily, most uncovered registers first, while any register is uncovered
set grid 0
while {[dict size $uncovered]} {
  set best -1
  set most 0
  set index 0
  foreach candidate $candidates {
    set count 0
    foreach register [lindex $candidate 2] {
      if {[dict exists $uncovered $register]} {
        incr count
      }
    }
    if {$count > $most} {
      set most $count
      set best $index
    }
    incr index
  }
  if {$best < 0} {
    break
  }
  lassign [lindex $candidates $best] x y
  set candidates [lreplace $candidates $best $best]
  cover {*}[add_cluster [format g%02d $grid] $x $y]
  incr grid
}

# Worst distance from a register to its nearest cluster
set worst 0
set worst_name {}
foreach register $registers {
  lassign $register name x y
  set nearest {}
  foreach cluster $clusters {
    set distance [expr {abs([lindex $cluster 1] - $x) + abs([lindex $cluster 2] - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}
if {$worst > $radius} {
  error [format "register %s lies %.1f um from the nearest spare cluster, beyond %.1f um" $worst_name \
    [expr {$worst / double($dbu)}] $spare_radius]
}

# Join the supplies, and keep repair from resizing or buffering the spares and their tie nets. The
# flops stay free of the mark, which would stop the tree builder; their clock pin is on a tie net.
global_connect
foreach inst $spare_cells {
  if {![string match *_flop [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach cluster $clusters {
  set_dont_touch [get_nets spare_[lindex $cluster 0]_low*]
}

# Spare area against the other standard cells
set spare_area 0.0
set cell_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "spares: %d clusters (%d unit, %d grid), %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells, worst register %.1f um (%s)" \
  [llength $clusters] [expr {[llength $clusters] - $grid}] $grid [llength $spare_cells] $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area [expr {$worst / double($dbu)}] $worst_name]

# Record the clusters, so that a check finds one that has gone
odb::dbStringProperty_create $block_db spare_clusters [lmap cluster $clusters {lindex $cluster 0}]

# Legalise the cells that the clusters cover around them
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_1_spares
save_stage 7_1_spares
