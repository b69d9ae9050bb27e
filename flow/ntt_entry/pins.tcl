# PINS
# The entry sits in the middle of the scratchpad field. Banks 0 to 15 are
# reached over the west half-field and banks 16 to 31 over the east one, so
# their ports are split between the two edges. Bank 16h + 4p + 2r + s lies
# in row r (1 north), and its ports sit in the same half of the edge as the
# bank. The twiddle bus runs in the north and south channels past the stage
# pairs and the return bus comes back in the north channel, so these and
# the chain launch are at the ends of the east edge. Coefficients enter in
# the middle of the west edge and twiddles at its ends, as on the top's
# west edge. Clock, reset, hold, status and scan are on the south edge.
# Every pin is placed by name on a track of its layer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::die_width [expr {[$die xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set centre [expr {[$die yMax] / 2.0 / $dbu}]

# M4 runs west to east and M5 south to north, both on a 0.048 um pitch.
set ::track_pitch 0.048
set ::track_offset 0.012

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
# going down (step < 0) or up (step > 0). Returns the height after the last.
proc place_column {names edge start step} {
  set y [snap $start]
  set x [expr {$edge eq "west" ? 0 : $::die_width}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  return $y
}

# BANK PORTS
# The 91 bits of one bank stand together, banks in index order from the
# centre line outward. Spread field by field over the half instead, every
# bank's port registers reached across the half, and the vertical layers
# of the slice were over 90% full.
set ::bank_fields {bank_enable 1 bank_write 1 bank_address 11 bank_write_data 39 bank_read_data 39}
proc bank_ports {banks} {
  set names {}
  foreach bank $banks {
    foreach {field width} $::bank_fields {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$field\[[expr {$bank * $width + $bit}]\]"
      }
    }
  }
  return $names
}

set rows {}
foreach half {0 1} {
  foreach row {0 1} {
    set banks {}
    for {set bank [expr {16 * $half}]} {$bank < 16 * ($half + 1)} {incr bank} {
      if {($bank >> 1) % 2 == $row} {
        lappend banks $bank
      }
    }
    dict set rows $half $row [bank_ports $banks]
  }
}

# OTHER PORT GROUPS
# Twiddle bits as on the stage pairs: slots 0 and 1 north, 2 and 3 south,
# the frame start north and the direction bit south.
set twid_in_north {}
set twid_in_south {}
foreach name [port_bits twid_in_data*] {
  if {[bit_of $name] < 128} {
    lappend twid_in_north $name
  } else {
    lappend twid_in_south $name
  }
}
lappend twid_in_south {*}[port_bits twid_in_valid] {*}[port_bits twid_in_last] {*}[port_bits twid_in_ready]

set twid_out_north {}
set twid_out_south {}
foreach name [port_bits twid_out*] {
  set bit [bit_of $name]
  if {$bit < 128 || $bit == 256} {
    lappend twid_out_north $name
  } else {
    lappend twid_out_south $name
  }
}

set coef [concat [port_bits coef_in_valid] [port_bits coef_in_lanes*] [port_bits coef_in_user] \
  [port_bits coef_in_last] [port_bits coef_in_ready]]
set south [concat [port_bits clk] [port_bits rst_n] [port_bits advance_out] [port_bits out_room] \
  [port_bits status*] [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]

set planned [concat [dict get $rows 0 0] [dict get $rows 0 1] [dict get $rows 1 0] [dict get $rows 1 1] \
  $twid_in_north $twid_in_south $twid_out_north $twid_out_south $coef \
  [port_bits chain_out*] [port_bits ret_in*] $south]
set known [dict create]
foreach name $planned {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 942 "planned port $name does not exist"
  }
  dict set known $name 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $known [$bterm getName]]} {
    utl::error FLW 941 "no edge planned for port [$bterm getName]"
  }
}

# EDGES
# The bank columns of both edges stand at the same heights, one bank step
# apart, outward from the coefficient pins in the middle of the west edge,
# so that the west and the east bank of a row at one height meet in the
# first gates of the read switch. With each edge packed from its ends, the
# west banks stood three bank heights north of the east ones, and the
# switch's first gates joined banks 40 um apart (runs/entry_route.rst).
# The groups at the ends of each edge take the largest whole number of
# tracks, two at least, at which they fit beyond the banks.
proc edge_step {count span} {
  set tracks [expr {max(2, int(floor($span / $count / $::track_pitch)))}]
  return [expr {$tracks * $::track_pitch}]
}
set span [expr {$core_top - $core_bottom - 4.0}]
set bank_step [edge_step [expr {[llength [dict get $rows 0 0]] + [llength [dict get $rows 0 1]] \
  + [llength $twid_in_north] + [llength $twid_in_south] + [llength $coef]}] $span]

set coef_start [expr {$centre - $bank_step * ([llength $coef] - 1) / 2.0}]
set coef_end [place_column $coef west $coef_start $bank_step]
set bank_north [expr {$coef_end + $bank_step}]
set bank_south [expr {$coef_start - 2 * $bank_step}]

set bank_ends {}
foreach {edge half} {west 0 east 1} {
  lappend bank_ends [place_column [dict get $rows $half 1] $edge $bank_north $bank_step]
  lappend bank_ends [place_column [dict get $rows $half 0] $edge $bank_south -$bank_step]
}
set north_banks_end [tcl::mathfunc::max {*}$bank_ends]
set south_banks_end [tcl::mathfunc::min {*}$bank_ends]

proc end_step {count room limit} {
  set tracks [expr {min($limit / $::track_pitch, int(floor($room / $count / $::track_pitch)))}]
  if {$tracks < 2} {
    utl::error FLW 943 "$count end pins do not fit in $room um at two tracks"
  }
  return [expr {round($tracks) * $::track_pitch}]
}
set north_room [expr {$core_top - 0.5 - $north_banks_end}]
set south_room [expr {$south_banks_end - $core_bottom - 0.5}]
set ends [list \
  west north $twid_in_north \
  west south $twid_in_south \
  east north [concat [lreverse [port_bits ret_in*]] $twid_out_north [lreverse [port_bits chain_out*]]] \
  east south $twid_out_south]
foreach {edge end names} $ends {
  if {$end eq "north"} {
    set step [end_step [llength $names] $north_room $bank_step]
    place_column $names $edge [expr {$core_top - 0.5}] -$step
  } else {
    set step [end_step [llength $names] $south_room $bank_step]
    place_column $names $edge [expr {$core_bottom + 0.5}] $step
  }
  puts [format "pins: %s %s end, %d pins at %.3f um" $edge $end [llength $names] $step]
}
puts [format "pins: bank step %.3f um, banks from %.2f to %.2f um and from %.2f to %.2f um, coefficients %.2f-%.2f um" \
  $bank_step $bank_south $south_banks_end $bank_north $north_banks_end $coef_start $coef_end]

# SOUTH EDGE
# Pins on M5 tracks, kept off the tracks of the M5 straps, which start at
# the core's west edge.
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
