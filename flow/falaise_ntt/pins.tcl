# PINS
# Inputs (and their handshakes) on the west edge, the output stream with
# its ready on the east edge, clock, reset and scan on the south edge. West
# and east pins are on M4, south pins on M5, each on a track of its layer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Places a list of pins on one edge, from low to high coordinate, spaced
# evenly over a span and snapped to the layer's tracks.
proc place_edge {names layer edge low high} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch 0.048
  set offset 0.012
  set step [expr {max($pitch, floor(($high - $low) / $count / $pitch) * $pitch)}]
  set start [expr {$low + floor((($high - $low) - $step * ($count - 1)) / 2 / $pitch) * $pitch}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach name $names index [lsearch -all $names *] {
    set along [expr {$offset + round(($start + $index * $step - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along]; set size {0.24 0.024} }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size {0.24 0.024} }
      south { set location [list $along 0]; set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# WEST EDGE
# Twiddle slots 0 and 1 on the north part, the coefficient stream in the
# middle, slots 2 and 3 on the south part, as the bus plan routes them.
set twid_north {}
set twid_south {}
foreach name [port_bits s_twid_tdata*] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit >= 128} {
    lappend twid_south $name
  } else {
    lappend twid_north $name
  }
}
set coef [concat [port_bits s_coef_tdata*] [port_bits s_coef_tvalid] [port_bits s_coef_tlast] \
  [port_bits s_coef_tuser] [port_bits s_coef_tready]]
set twid_control [concat [port_bits s_twid_tvalid] [port_bits s_twid_tlast] [port_bits s_twid_tready]]
set third [expr {$die_height / 3.0}]
place_edge [concat [lreverse $twid_south] $twid_control] M4 west 12 $third
place_edge $coef M4 west $third [expr {2 * $third}]
place_edge [lreverse $twid_north] M4 west [expr {2 * $third}] [expr {$die_height - 12}]

# EAST EDGE
place_edge [port_bits m_coef_*] M4 east $third [expr {2 * $third}]

# SOUTH EDGE
# A scan port that joins a partition's scan pin sits below that pin. The
# clock and the top's own chains sit at the middle of the edge, until
# scan_order.tcl moves each chain's ports below its flops. The reset
# sits below the channel west of stage pair 0. Its pin register gates
# m_coef_tvalid within the output budget, which leaves no time to cross
# half the die, and feeds the west edge's ready registers within a cycle.
set reset_x [expr {[lindex $stage_x 0] - $channel / 2}]
place_edge [port_bits rst_n] M5 south [expr {$reset_x - 1}] [expr {$reset_x + 1}]
set middle {}
foreach name [concat [port_bits clk] [port_bits scan_*]] {
  set bterm [$block findBTerm $name]
  set x ""
  set net [$bterm getNet]
  if {$net ne "NULL" && ![string match clk $name] && ![string match rst_n $name]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box yMin] - [[$inst getBBox] yMin] < 1.0 * $dbu} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        break
      }
    }
  }
  if {$x eq ""} {
    lappend middle $name
  } else {
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
  }
}
set centre [expr {$die_width / 2.0}]
place_edge $middle M5 south [expr {$centre - 10}] [expr {$centre + 10}]
