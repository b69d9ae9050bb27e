# PINS
# Sourced once the macro column is placed. The twiddle bus reaches a stage
# pair down the channels from the north and south channels, so its bits sit
# at both ends of the west edge, half at each. The chain enters on the west
# edge and leaves on the east edge at the same heights, just south of the
# northern twiddle bits and above the macro column, so that neighbouring
# slices join by straight wires and the last slice's output turns into the
# north channel. Clock, reset, advance, position and scan are on the south
# edge. Every pin is placed by name on a track of its layer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::die_width [expr {[$die xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# M4 runs west to east and M5 south to north, both on a 0.048 um pitch.
# Bus pins stand three tracks apart.
set ::track_pitch 0.048
set ::track_offset 0.012
set bus_step [expr {3 * $::track_pitch}]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

proc snap {value} {
  return [expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

# Places pins on the west or east edge from a start height, one step apart,
# going down (step < 0) or up (step > 0). Returns the last height used.
proc place_column {names edge start step} {
  set y [snap $start]
  set x [expr {$edge eq "west" ? 0 : $::die_width}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
    set last $y
    set y [expr {$y + $step}]
  }
  return $last
}

# PORT GROUPS
set planned [concat [port_bits twid_in*] [port_bits chain_in*] [port_bits chain_out*] \
  [port_bits clk] [port_bits rst_n] [port_bits advance] [port_bits position*] [port_bits scan_*]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $planned} {
    utl::error FLW 931 "no edge planned for port [$bterm getName]"
  }
}

# Slots 0 and 1 and the frame start go north, slots 2 and 3 and the
# direction bit south, as in the top's bus plan.
set twid_north {}
set twid_south {}
foreach name [port_bits twid_in*] {
  set bit [bit_of $name]
  if {$bit < 128 || $bit == 256} {
    lappend twid_north $name
  } else {
    lappend twid_south $name
  }
}

# WEST AND EAST EDGES
set twid_north_end [place_column $twid_north west [expr {$core_top - 0.5}] -$bus_step]
set twid_south_end [place_column $twid_south west [expr {$core_bottom + 0.5}] $bus_step]

set chain_top [expr {$twid_north_end - 2.0}]
set chain_bottom [place_column [port_bits chain_in*] west $chain_top -$bus_step]
place_column [port_bits chain_out*] east $chain_top -$bus_step

# The chain's east pins must clear the macro column.
set column_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_top [expr {max($column_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
if {$chain_bottom < $column_top + 2.0} {
  utl::error FLW 932 [format "chain pins reach down to %.2f um, into the macro column (top %.2f um)" $chain_bottom $column_top]
}
puts [format "pins: twiddle north %.2f-%.2f, chain %.2f-%.2f, twiddle south %.2f-%.2f, column top %.2f um" \
  $twid_north_end $core_top $chain_bottom $chain_top $core_bottom $twid_south_end $column_top]

# SOUTH EDGE
# Pins on M5 tracks, spaced over the logic's width and kept off the
# tracks of the M5 straps, which start at the core's west edge.
set south [concat [port_bits clk] [port_bits rst_n] [port_bits advance] [port_bits position*] \
  [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]
set core_left [expr {[$core xMin] / double($dbu)}]
set strap_offset 0.3
set strap_band 0.312
set x [snap [expr {$core_left + 1.0}]]
set step [expr {4 * $::track_pitch}]
foreach name $south {
  while {1} {
    set phase [expr {fmod($x - $core_left - $strap_offset + 5 * $::env(PDN_M5_PITCH), $::env(PDN_M5_PITCH))}]
    if {$phase > $strap_band + 0.1 && $phase < $::env(PDN_M5_PITCH) - 0.1} {
      break
    }
    set x [expr {$x + $::track_pitch}]
  }
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x + $step}]
}

# Kept by the later pin placement step
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
