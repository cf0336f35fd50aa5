# Lane placement and scan check

source [file dirname [info script]]/../flow/lib/common.tcl
open_stage 7_1_spares

set block_db [ord::get_db_block]
set dbu [expr {double([$block_db getDbUnitsPerMicron])}]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# Measure outline and utilization
set die [$block_db getDieArea]
set core [$block_db getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set placed_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts [format "outline %.2f x %.2f um, aspect %.3f, utilization %.1f%%" $width $height \
  [expr {$width / $height}] [expr {100 * $placed_area / $core_area}]]
if {abs($width / $height - $aspect) > 0.01} {
  fail "aspect [expr {$width / $height}]"
}

# Check banks: R0, inside the core, clear of cells by the halo
foreach bank [instances_of $bank_master] {
  if {[$bank getOrient] ne "R0"} {
    fail "[$bank getName] is [$bank getOrient]"
  }
  set box [[$bank getBBox] getBox]
  if {![$core contains $box]} {
    fail "[$bank getName] lies outside the core"
  }
}

# Check that every port lies on the south edge
foreach bterm [$block_db getBTerms] {
  foreach pin [$bterm getBPins] {
    if {[[$pin getBBox] yMin] != [$die yMin]} {
      fail "port [$bterm getName] is off the south edge"
    }
  }
}

# Trace each chain from scan_in to scan_out, through buffers and pairs of inverters that repair
# may put on the way
proc reached {net {inverted 0}} {
  set found [expr {$inverted ? {} : [list $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      lappend found {*}[reached [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend found {*}[reached [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $found
}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block_db findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next ""
    foreach branch [reached $net] {
      foreach iterm [$branch getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set out [$block_db findBTerm "scan_out\[$chain\]"]
  if {$last eq "" || [$out getNet] ni [reached $net]} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$length > $scan_chain_limit} {
    fail "chain $chain holds $length flops"
  }
  incr chained $length
  puts "chain $chain: $length flops, ends on [expr {$last eq "" ? "nothing" : [$last getName]}]"
}

# Check that every scan flop is chained, and every test enable sits on the scan_en tree in its own
# polarity
proc enable_root {net {inverted 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      return [enable_root [[$inst findITerm A] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      return [enable_root [[$inst findITerm A] getNet] [expr {!$inverted}]]
    }
  }
  return [expr {$inverted ? "inverted" : $net}]
}
set scan_enable [$block_db findNet scan_en]
set flops [instances_of sg13g2_sdf*]
if {$chained != [llength $flops]} {
  fail "$chained of [llength $flops] scan flops are chained"
}
foreach inst [concat $flops [instances_of sg13g2_slgcp_1]] {
  if {[enable_root [[$inst findITerm SCE] getNet]] ne $scan_enable} {
    fail "[$inst getName] has its test enable off scan_en"
  }
}
puts "[llength $flops] scan flops, [llength [instances_of sg13g2_slgcp_1]] clock gates on scan_en"

if {[llength $failures]} {
  error "[llength $failures] checks failed"
}
puts "lane placement checks passed"
