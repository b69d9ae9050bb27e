# MACRO COLUMN
# The six RAMs stand in one column along the east edge, below the chain's
# pins at the north end, with their pins turned west to the logic. From
# north to south: the twiddle RAMs of the first stage, the two delay lines
# beside the exchange, then the twiddle RAMs of the second stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set twiddle {}
set delay {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    fakeregfile_128x64 { lappend twiddle [$inst getName] }
    fakeregfile_64x64  { lappend delay [$inst getName] }
    default {
      if {[[$inst getMaster] isBlock]} {
        utl::error FLW 921 "no place planned for macro [$inst getName] ($master)"
      }
    }
  }
}
if {[llength $twiddle] != 4 || [llength $delay] != 2} {
  utl::error FLW 922 "expected four twiddle RAMs and two delay lines, found [llength $twiddle] and [llength $delay]"
}
set twiddle [lsort -dictionary $twiddle]
set column [concat [lrange $twiddle 0 1] [lsort -dictionary $delay] [lrange $twiddle 2 3]]

# Orientation by pin side
# The signal pins must face west. R0 keeps the master's own pin edge, MY
# mirrors it.
proc pin_edge_is_low_x {master} {
  set sum 0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr count
      }
    }
  }
  return [expr {$sum / $count < [$master getWidth] / 2}]
}

# The RAMs' M4 pins lie 0.012 um off a 0.048 um grid of the master, as
# the M4 and M5 tracks do off the die's origin, so the origins are snapped
# to that grid. Snapped to rows instead, the pins fell between tracks and
# detailed routing left 1,379 violations at the column's pin edge.
set pin_pitch [expr {round(0.048 * $dbu)}]

# Even gaps below a band at the north end. The band holds
# the chain's east pins and the output registers behind them.
set band [expr {round($::env(MACRO_NORTH_BAND) * $dbu)}]
set total 0
foreach name $column {
  incr total [[[$block findInst $name] getMaster] getHeight]
}
set gap [expr {([$core dy] - $band - $total) / [llength $column]}]
set y [expr {[$core yMax] - $band}]

foreach name $column {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set orient [expr {[pin_edge_is_low_x $master] ? "R0" : "MY"}]
  set x [expr {(([$core xMax] - [$master getWidth]) / $pin_pitch) * $pin_pitch}]
  set y [expr {$y - [$master getHeight]}]
  set y_pins [expr {($y / $pin_pitch) * $pin_pitch}]
  place_macro -macro_name $name -orientation $orient \
    -location [list [expr {$x / double($dbu)}] [expr {$y_pins / double($dbu)}]]
  puts [format "macro: %-40s %s at (%.3f, %.3f)" $name $orient [expr {$x / double($dbu)}] [expr {$y_pins / double($dbu)}]]
  set y [expr {$y - $gap}]
}

# PIN ACCESS
# A quarter of the RAMs' M4 pins stand 0.024 um in front of an M4 supply
# rail of the RAM. A via dropped onto such a pin from M5 reaches into the
# rail, which left about 1,000 shorts and spacing faults there, so M5 is
# blocked over the pin edge and the pins are reached on M4 from the west.
set m5 [[ord::get_db_tech] findLayer M5]
foreach name $column {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $m5 [expr {[$box xMin] - round(0.012 * $dbu)}] [$box yMin] \
    [expr {[$box xMin] + round(0.1 * $dbu)}] [$box yMax]
}
