# Concentrator timing ECO

# Diodes at the lane inputs that the router reads close to the antenna limit
# The router leaves a lane pin's own Metal2 out of the pin's antenna ratio, and read one net at
# 181 where sign-off read 200.22 against 200 (run 21). Each lane input that the router reads above
# the share of the limit gets a diode beside its pin, and its wires are routed again with it.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set guarded 0
foreach lane $lanes {
  set lane_inst [$block_db findInst $lane]
  set box [$lane_inst getBBox]
  foreach iterm [$lane_inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set report $block_dir/12_eco.antenna_net.rpt
    check_antennas -net [$net getName] -verbose -report_file $report
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set pin "$lane/[[$iterm getMTerm] getName]"
    set start [string first "Pin:   $pin " $text]
    if {$start < 0} {
      # The abstract gives this pin no gate area, so no antenna rule applies to it
      continue
    }
    set end [string first "Pin:" $text [expr {$start + 5}]]
    set section [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set worst 0.0
    foreach {-> ratio limit} [regexp -all -inline {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $section] {
      if {$limit > 0} {
        set worst [expr {max($worst, $ratio / $limit)}]
      }
    }
    if {$worst <= $antenna_pin_share} {
      continue
    }
    set pin_box [$iterm getBBox]
    set y [expr {[$lane_inst getOrient] eq "R0" ? [$box yMin] - [dbu $row_height] : [$box yMax]}]
    set diode [odb::dbInst_create $block_db $diode_master "antenna_pin_[incr guarded]"]
    [$diode findITerm A] connect $net
    $diode setLocation [$pin_box xMin] $y
    $diode setPlacementStatus PLACED
    odb::dbWire_destroy [$net getWire]
    puts [format "eco: diode at %s, whose antenna ratio the router reads at %.0f%% of the limit" $pin [expr {100 * $worst}]]
  }
}
file delete $block_dir/12_eco.antenna_net.rpt
puts "eco: $guarded lane inputs given a diode at the pin"

# Size up the sequencer output registers
# They drive their port and the merge logic. The stronger flop leaves more of the port's setup
# budget to the hold delay that the shift mode asks for behind them: with the weaker one, sign-off
# read the two 0.059 and -0.008 ns apart where the first release, with the stronger, read 0.030
# and 0.033 ns.
set strong_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set sized 0
foreach inst [registers_matching {*u_bin_merge*bin_out*}] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    $inst swapMaster $strong_flop
    incr sized
  }
}
puts "eco: $sized sequencer output registers sized up"

# Repair slew and load, then setup where it falls short of the margin that sign-off's wires ask
# for (sign-off read 20 ps less than the flow in run 15), and hold where it fails
repair_design
if {[sta::worst_slack -max] < $eco_port_setup_margin} {
  repair_timing -setup -setup_margin $eco_port_setup_margin
}

# Repair setup again with a wider margin for the paths inside the top, which flat timing reads on
# the lanes' own wires. The sequencer outputs are left out of this pass by an eased budget, since
# their setup and their hold in the shift mode share one delay, which the pass would take back.
set sequencer_out [get_ports -filter "direction == output" seq_*]
set_output_delay -clock core_clk -max [expr {$sequencer_output_budget - $eco_setup_margin}] $sequencer_out
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
set_output_delay -clock core_clk -max $sequencer_output_budget $sequencer_out
set_output_delay -clock core_clk -min 0.0 $sequencer_out

# The sequencer outputs' hold in the shift mode, from the mean clock arrival, is left to their
# delayed clock leaves. Timed here from the ECO's own reference, which stood about 0.07 ns later than
# sign-off's at the fast corner, hold repair sized their port buffers down and sign-off read
# func150 setup at -0.003 ns with shift hold at +0.033 ns (run 61).

# Give a buffer to leaf gates whose edge at their registers is slow on the extracted wires, ahead of
# hold repair, since the buffer delays their registers
source $flow_dir/lib/clock_tree.tcl
puts "eco: [split_slow_gates $clock_gate_slew] leaf gates with slow edges split"
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_port_setup_margin
}

# Repair hold further on every path but the sequencer outputs, whose setup in func150 pays for any
# padding at about 2.9 times its fast-corner delay
set_false_path -hold -to $sequencer_out
if {[sta::worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_port_setup_margin
}
unset_path_exceptions -hold -to $sequencer_out
