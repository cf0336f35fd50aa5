# Constraints of one mode at every corner

set block $::env(HANDOFF_BLOCK)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_LEVEL_DIR)
set corners {slow typ fast}

# Load each corner's libraries and parasitics in one session. The project's SDC then picks the
# register nearest the mean clock arrival at every corner, so one written SDC holds for all three.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $folder/$block.v
link_design $block
foreach corner $corners {
  read_spef -corner $corner $folder/${block}_$corner.spef
}

puts "$block $mode: reading [file tail $::env(HANDOFF_SDC)]"
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write the worst slack of each check at each corner
set figures {}
foreach corner $corners {
  foreach {check min_max} {setup max hold min} {
    set worst 1e30
    foreach end [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [$end slack])}]
    }
    dict set figures "$corner $check" [expr {$worst * 1e9}]
  }
}
set channel [open $::env(HANDOFF_FIGURES) w]
dict for {key slack} $figures {
  puts $channel [format "%s %.6f" $key $slack]
  puts [format "%s %s: %s %.4f ns" $block $mode $key $slack]
}
close $channel

# Compare with the figures of the project's SDC, within 1 ps
if {[info exists ::env(HANDOFF_REFERENCE)]} {
  set channel [open $::env(HANDOFF_REFERENCE)]
  set reference {}
  foreach {corner check slack} [read $channel] {
    dict set reference "$corner $check" $slack
  }
  close $channel
  set report [open $::env(HANDOFF_REPORT) w]
  puts $report "$block $mode: handed-off SDC against the project's, worst slack in ns"
  puts $report [format "%-6s %-6s %10s %10s %8s" corner check project handoff diff]
  set worst_difference 0.0
  dict for {key slack} $figures {
    if {![dict exists $reference $key]} {
      puts $report "FAIL: no project figure for $key"
      exit 1
    }
    set difference [expr {$slack - [dict get $reference $key]}]
    set worst_difference [expr {max($worst_difference, abs($difference))}]
    puts $report [format "%-6s %-6s %10.4f %10.4f %8.4f" {*}$key [dict get $reference $key] $slack $difference]
  }
  set problems {}
  if {$worst_difference > 0.001} {
    lappend problems "slack differs by more than 1 ps"
  }
  set channel [open $::env(HANDOFF_SDC)]
  if {[regexp -line {^\s*source\s} [read $channel]]} {
    lappend problems "[file tail $::env(HANDOFF_SDC)] sources another file"
  }
  close $channel
  set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
  puts $report [format "%s: %s %s, largest difference %.4f ns over 3 corners%s" $verdict $block $mode $worst_difference \
    [join [concat {""} $problems] {, }]]
  close $report
}

# Write the constraints as the timer holds them, with every reference pin resolved
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -digits 6 -no_timestamp $::env(HANDOFF_SDC_OUT)
  puts "$block $mode: wrote [file tail $::env(HANDOFF_SDC_OUT)]"
}
