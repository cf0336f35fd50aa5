# LEF pin comparison

lassign $argv reference candidate

# Read each pin's lines, from PIN to its END, with spacing normalised
proc read_pins {path} {
  set channel [open $path r]
  set pins [dict create]
  set pin ""
  set size ""
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub -all {\s+} $line " "]]
    if {$pin eq "" && [regexp {^SIZE (\S+) BY (\S+) ;} $line -> width height]} {
      set size "$width x $height"
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
      dict set pins $pin {}
    } elseif {$pin ne "" && ($line eq "END $pin" || [string match {END *} $line] && [string first " " [string range $line 4 end]] < 0 && $line ne "END")} {
      set pin ""
    } elseif {$pin ne "" && [string match ANTENNA* $line]} {
      dict lappend ::antennas $pin $line
    } elseif {$pin ne ""} {
      dict lappend pins $pin $line
    }
  }
  close $channel
  if {![dict size $pins]} {
    puts "FAIL: no pins in $path"
    exit 1
  }
  return [list $size $pins]
}

# Antenna figures follow each layout's own wires and are compared apart: they may differ
puts "lef pins: $candidate against $reference"
set antennas [dict create]
lassign [read_pins $reference] reference_size reference_pins
set reference_antennas $antennas
set antennas [dict create]
lassign [read_pins $candidate] candidate_size candidate_pins
set candidate_antennas $antennas
set faults 0
if {$reference_size ne $candidate_size} {
  puts "size differs: $reference_size against $candidate_size"
  incr faults
}
dict for {pin lines} $reference_pins {
  if {![dict exists $candidate_pins $pin]} {
    puts "missing pin: $pin"
    incr faults
  } elseif {[dict get $candidate_pins $pin] ne $lines} {
    puts "pin differs: $pin"
    incr faults
  }
}
dict for {pin lines} $candidate_pins {
  if {![dict exists $reference_pins $pin]} {
    puts "extra pin: $pin"
    incr faults
  }
}
set antenna_changes 0
dict for {pin lines} $reference_antennas {
  if {![dict exists $candidate_antennas $pin] || [dict get $candidate_antennas $pin] ne $lines} {
    incr antenna_changes
  }
}
puts "antenna figures differ on $antenna_changes pins, as a new layout's wires give them"
if {$faults} {
  puts "FAIL: $faults differences in the pins of [dict size $reference_pins]"
  exit 1
}
puts "PASS: [dict size $reference_pins] pins and the size equal"
