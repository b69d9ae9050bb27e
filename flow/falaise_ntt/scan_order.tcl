# SCAN ORDER OF THE TOP
# The stitching cuts the flops into bands from south to north and takes
# each band in rows across the die. At the top that left hops from the east
# edge column to the west one, and the northern chains 250 um from their
# pins, and the functional mode times both at the full clock, because the
# scan flop's SI setup arc has no condition on SE. The top's chains are
# therefore cut again into four strips from west to east, each with its
# pins on the south edge below the strip's median flop. A chain runs north
# through the western half of its strip and back south through the
# eastern half, in bands of a few microns taken alternately from each side.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(6.0 * $dbu)}]

# Flops of one half-strip in bands from south to north, or north to south
proc band_order {flops direction band_height first_westward} {
  set bands [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend bands [expr {$y / $band_height}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set westward $first_westward
  foreach key $keys {
    set band [lsort -integer -index 1 [dict get $bands $key]]
    if {$westward} {
      set band [lreverse $band]
    }
    lappend ordered {*}$band
    set westward [expr {!$westward}]
  }
  return $ordered
}

# FLOPS OF THE CHAINS
set flops {}
set report_file $::env(REPORTS_DIR)/scan_chains.txt
set report [open $report_file r]
while {[gets $report line] >= 0} {
  if {[regexp {^(\d+) (\d+) (.+)$} $line -> chain position name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 961 "scan chain $chain lists $name, which is not in the design"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
close $report
set flops [lsort -integer -index 1 $flops]

set first_chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set first_chain $::env(SCAN_FIRST_CHAIN)
}

# Where a pin may not go: other pins of the south edge, the partitions'
# south pins, and the grid's M5 straps that reach the die edge
set busy {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] == 0 && ![string match "$::env(SCAN_IN_PORT)*" [$bterm getName]]
      && ![string match "$::env(SCAN_OUT_PORT)*" [$bterm getName]]} {
    lappend busy [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[$box yMin] == [[$inst getBBox] yMin]} {
      lappend busy [list [$box xMin] [$box xMax]]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] < $dbu} {
        lappend busy [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [expr {round(0.3 * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]

# A free M5 track at or east of x, clear of every busy span
proc free_track {x busy clearance track track_offset} {
  set x [expr {$track_offset + (($x - $track_offset + $track - 1) / $track) * $track}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $busy {
      if {$x + $clearance > [lindex $span 0] && $x - $clearance < [lindex $span 1]} {
        incr x $track
        set moved 1
      }
    }
  }
  return $x
}

set chains $::env(SCAN_CHAINS)
set length [expr {([llength $flops] + $chains - 1) / $chains}]
set report [open $report_file w]
puts $report "# chain position instance"
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set port_index [expr {$chain + $first_chain}]
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$port_index\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$port_index\]"]
  set gate [$block findInst "scan_out_gate_$chain"]
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || $gate eq "NULL" || $buffer eq "NULL"} {
    utl::error FLW 962 "scan ports or output cells of chain $chain not found"
  }

  # PINS BELOW THE STRIP
  set split [lindex $strip [expr {[llength $strip] / 2}] 1]
  set in_x [free_track $split $busy $clearance $track $track_offset]
  lappend busy [list $in_x [expr {$in_x + $track / 2}]]
  set out_x [free_track [expr {$in_x + 4 * $track}] $busy $clearance $track $track_offset]
  lappend busy [list $out_x [expr {$out_x + $track / 2}]]
  foreach {bterm x} [list $scan_in $in_x $scan_out $out_x] {
    place_pin -pin_name [$bterm getName] -layer M5 -location [list [expr {double($x) / $dbu}] 0] \
      -pin_size {0.024 0.24} -force_to_die_boundary
  }
  set core [$block getCoreArea]
  foreach inst [list $gate $buffer] {
    $inst setLocation [expr {max([$core xMin], $out_x)}] [$core yMin]
  }

  # LOOP THROUGH THE STRIP
  set west {}
  set east {}
  foreach flop $strip {
    if {[lindex $flop 1] < $split} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set ordered [concat [band_order $west north $band_height 1] [band_order $east south $band_height 0]]

  set previous [$scan_in getNet]
  set position 0
  set longest 0
  set last {}
  foreach flop $ordered {
    lassign $flop inst x y
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$chain $position [$inst getName]"
    incr position
    if {[llength $last] > 0} {
      set longest [expr {max($longest, abs($x - [lindex $last 0]) + abs($y - [lindex $last 1]))}]
    }
    set last [list $x $y]
  }
  set gate_input [$gate findITerm A]
  $gate_input disconnect
  $gate_input connect $previous
  puts [format "scan: chain %d in strip x < %.1f um, pins at %.3f and %.3f um, %d flops, longest hop %.1f um" \
    $chain [expr {double([lindex $strip end 1]) / $dbu}] [expr {double($in_x) / $dbu}] \
    [expr {double($out_x) / $dbu}] $position [expr {double($longest) / $dbu}]]
}
close $report
