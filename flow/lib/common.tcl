# Shared flow procedures

set flow_dir [file normalize [file dirname [info script]]/..]
set block $::env(BLOCK)
set block_dir $::env(BLOCK_DIR)

# Load the kit views, at the slow corner alone or at several corners, each from CORNER_LIBS
proc read_views {{corners slow}} {
  set ::corners $corners
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib $::env([string toupper $corners]_LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the database of an earlier stage
proc open_stage {name {corners slow}} {
  read_views $corners
  read_db $::block_dir/$name.odb
  read_constraints
}

# Stage marks kept in the database: the clock tree and the detailed routes
proc mark_stage {name} {
  odb::dbBoolProperty_create [ord::get_db_block] $name 1
}

proc stage_marked {name} {
  set property [odb::dbBoolProperty_find [ord::get_db_block] $name]
  return [expr {$property ne "NULL" && [$property getValue]}]
}

proc tree_built {} {
  return [stage_marked clock_tree_built]
}

# Give every cut layer the resistance of the kit's technology LEF. The platform's wire settings,
# read with the constraints, put 2 ohm on each via for estimates, a tenth of the kit's 20 ohm (22
# on contacts), and extraction takes the layer's value: slack then read up to 0.09 ns better than
# on the kit's values, which sign-off extracts with.
proc kit_cut_resistances {} {
  set channel [open $::env(TECH_LEF) r]
  set layer ""
  set type ""
  set cuts [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $channel
  if {![dict size $cuts]} {
    error "no cut layer resistance in $::env(TECH_LEF)"
  }
  set tech [ord::get_db_tech]
  dict for {name ohms} $cuts {
    [$tech findLayer $name] setResistance $ohms
  }
  return $cuts
}

# Copy a SPEF file with every capacitance scaled
proc scale_spef {source target scale} {
  set in [open $source r]
  set out [open $target w]
  set in_caps 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set fields [split $line]
      set line [join [lreplace $fields end end [expr {[lindex $fields end] * $scale}]]]
    } elseif {[string match {\*CAP*} $line]} {
      set in_caps 1
    } elseif {[string match {\**} $line]} {
      set in_caps 0
    } elseif {$in_caps && $line ne ""} {
      set fields [split $line]
      set line [join [lreplace $fields end end [expr {[lindex $fields end] * $scale}]]]
    }
    puts $out $line
  }
  close $in
  close $out
}

# Wire capacitance of each corner against the kit's nominal extraction rules, as sign-off times
# it: its wire capacitance reads 1.12 times the typical at the slow corner and 0.88 times at the
# fast one, from one extraction
set wire_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# Estimate wires from places or global routes, or extract them once routed. Extracted values go
# through a SPEF file for each loaded corner, scaled as sign-off scales them: the router's own
# view of freshly extracted wires also counts coupling, and read hold at the banks 0.6 ns worse.
proc stage_parasitics {} {
  if {[stage_marked routed]} {
    set spef $::block_dir/[pid].spef
    kit_cut_resistances
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
      scale_spef $spef $spef.$corner [dict get $::wire_cap_scale $corner]
      if {[llength $::corners] > 1} {
        read_spef -corner $corner $spef.$corner
      } else {
        read_spef $spef.$corner
      }
      file delete $spef.$corner
    }
    file delete $spef
  } elseif {[stage_marked globally_routed]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Read the flow's constraints, wire values and routing layers. Behind the tree the constraints
# propagate the clock and time the ports against its mean arrival.
proc read_constraints {} {
  set ::clock_tree_built [tree_built]
  read_sdc $::env(FLOW_SDC)
  if {[llength [info procs flow_constraints]]} {
    flow_constraints
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
  if {[llength [[ord::get_db_block] getRows]]} {
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
  }
}

# Write the database and DEF of a stage
proc save_stage {name} {
  write_db $::block_dir/$name.odb
  write_def $::block_dir/$name.def
  puts "stage $name written"
}

# Worst slack and total negative slack of one check at one corner, in ns
proc corner_slack {corner min_max} {
  set scene [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
  set ends [find_timing_paths -path_delay $min_max {*}$scene -group_path_count 100000 -endpoint_path_count 1]
  set worst 1e9
  set total 0.0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

# Count the spare cells that left their place, status or master since they were placed, and their
# pins that an ECO has taken: inputs off the cluster's tie nets and outputs on a net
proc report_spares {{report {}}} {
  set cells 0
  set moved 0
  set loose 0
  set resized 0
  set untied 0
  set used 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    incr cells
    set origin {}
    foreach property {spare_cluster spare_master spare_orient} {
      set found [odb::dbStringProperty_find $inst $property]
      lappend origin [expr {$found eq "NULL" ? {} : [$found getValue]}]
    }
    foreach property {spare_x spare_y} {
      set found [odb::dbIntProperty_find $inst $property]
      lappend origin [expr {$found eq "NULL" ? {} : [$found getValue]}]
    }
    lassign $origin cluster master orient x y
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      incr loose
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[string match spare_*_tie* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![string match spare_${cluster}_low* [$net getName]]} {
          incr untied
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr used
      }
    }
  }
  set lines [list [format "spares: %d cells, %d moved, %d not FIRM, %d inputs off their tie net, %d outputs connected" \
    $cells $moved $loose $untied $used]]
  if {$resized} {
    lappend lines "spares: $resized cells of another master"
  }
  foreach line $lines {
    puts $line
    if {$report ne ""} {
      set channel [open $report a]
      puts $channel $line
      close $channel
    }
  }
}

# Report setup and hold at each corner, with the worst setup paths and the electrical limits
proc report_stage {name} {
  set report $::block_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  foreach corner $::corners {
    foreach {check min_max} {setup max hold min} {
      lassign [corner_slack $corner $min_max] worst total
      set line [format "%s %s %s: wns %.3f ns, tns %.3f ns" $name $corner $check $worst $total]
      puts $line
      set channel [open $report a]
      puts $channel $line
      close $channel
    }
  }
  report_spares $report
}

# Report clock insertion and skew: late arrivals at the slow corner, early ones at the fast
proc report_tree {name} {
  set report $::block_dir/$name.clock.rpt
  report_clock_latency -digits 3 > $report
  report_clock_skew -digits 3 >> $report
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals {}
    set pins [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock == 1"]
    set pins [lmap pin $pins {expr {[string match spare_* [get_property $pin full_name]] ? [continue] : $pin}}]
    foreach pin $pins {
      set arrival [get_property $pin $property]
      if {[string is double -strict $arrival] && abs($arrival) < 1e30} {
        lappend arrivals $arrival
      }
    }
    set line [format "%s %s insertion: min %.3f mean %.3f max %.3f ns, spread %.3f ns, %d of %d clock pins" \
      $name $corner [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
      [llength $arrivals] [llength $pins]]
    puts $line
    set channel [open $report a]
    puts $channel $line
    close $channel
  }
}

# Instances of a master, found by name
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Scan twins of the plain flops
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Defaults that a block's settings may change
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_dlh* sg13g2_dll*}
set setup_margin 0.0
set hold_margin 0.0

set timing_corners {slow fast}
set cts_options {}

set_thread_count $::env(PNR_THREADS)
source $flow_dir/$block/setup.tcl

# Router options beyond OpenROAD's commands, kept with the tools
if {[info exists ::env(PNR_OPTIONS_DIR)] && [file exists $::env(PNR_OPTIONS_DIR)/$block.tcl]} {
  source $::env(PNR_OPTIONS_DIR)/$block.tcl
}

# The latest stage built in a block folder, in flow order: stage 7_1_spares follows 7_place, so
# the numbers of a name count field by field and a name with fewer comes first. Empty if none.
proc stage_order_key {name} {
  set fields {}
  foreach field [split $name _] {
    if {![string is digit -strict $field]} {
      break
    }
    lappend fields [format %04d $field]
  }
  return [join $fields .]
}

proc latest_stage {folder} {
  set stages [lmap file [glob -nocomplain -tails -directory $folder {[0-9]*_*.odb}] {file rootname $file}]
  set keyed [lmap stage $stages {list [stage_order_key $stage] $stage}]
  return [lindex [lsort -index 0 [lsort -index 1 $keyed]] end 1]
}
