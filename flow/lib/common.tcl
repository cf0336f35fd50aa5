# Shared flow procedures

set flow_dir [file normalize [file dirname [info script]]/..]
set block $::env(BLOCK)
set block_dir $::env(BLOCK_DIR)

# Load the kit views
proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Open the database of an earlier stage
proc open_stage {name} {
  read_views
  read_db $::block_dir/$name.odb
  read_constraints
}

# Read the flow's constraints, wire values and routing layers
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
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

# Report setup timing at the slow corner
proc report_stage {name} {
  set report $::block_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
  report_wns -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "$name: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"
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

set_thread_count $::env(PNR_THREADS)
source $flow_dir/$block/setup.tcl
