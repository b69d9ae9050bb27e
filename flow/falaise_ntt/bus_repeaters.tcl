# BUS REPEATERS
# Sourced after global placement. Every long net of the top is rebuilt as a
# chain of strong repeaters standing in the vertical channels (columns) of
# the floorplan, the first in the driver's own column. A net that passes a stage pair runs in the north or south
# channel there, with a repeater in the channel above or below each column
# where it enters or leaves the stage pairs or reaches a stage pair's pin,
# so that no segment's bounding box crosses a partition. Between these,
# and along every net longer than TOP_BUS_SPACING, repeaters stand about
# TOP_BUS_SPACING apart, the best spacing of the repeater on M6 (see the
# floorplan document). Each segment is given its routing layers, which the
# estimates, repairs and router keep to.

source [file join [file dirname [info script]] stations.tcl]
source $::env(TOP_LAYOUT_HOOKS)
top_repair_settings

set buffer [$db findMaster $::env(TOP_BUS_BUFFER)]
set spacing $::env(TOP_BUS_SPACING)
set field_top [expr {$field_y + $field_height}]
set field_middle [expr {$field_y + $field_height / 2}]
set stage_zone [expr {[lindex $stage_x 0] - $channel}]

# Rows of the north and south channels
set north_rows {}
set south_rows {}
foreach row [$block getRows] {
  set y [expr {[[$row getBBox] yMin] / double($dbu)}]
  if {$y >= $field_top} {
    lappend north_rows $y
  } elseif {$y + $row_height <= $field_y} {
    lappend south_rows $y
  }
}
set north_rows [lsort -unique -real $north_rows]
set south_rows [lsort -unique -real $south_rows]

# COLUMNS
# Vertical channels as {x0 x1}, west to east: the west edge column, the
# pair channels, the channels beside the entry, the channel west of stage
# pair 0, the channels between stage pairs and the east edge column.
set columns [list [list 0 [lindex $west_pairs 0 0]]]
foreach pair_channel $pair_channels {
  lappend columns [list [lindex $pair_channel 0] [lindex $pair_channel 2]]
}
lappend columns [list $west_field_end $entry_x] [list [expr {$entry_x + $entry_width}] $east_field_x]
lappend columns [list $east_field_end [lindex $stage_x 0]]
foreach x [lrange $stage_x 1 end] {
  lappend columns [list [expr {$x - $channel}] $x]
}
lappend columns [list [expr {[lindex $stage_x end] + $stage_width}] $die_width]
set columns [lsort -real -index 0 $columns]

# The flow sources this file inside a procedure, so what the procedures
# below share is made global by name.
foreach name {block buffer dbu north_rows south_rows site_width row_height field_y field_top columns stage_zone} {
  set ::$name [set $name]
}
set ::slot_count [dict create]
set ::repeaters 0
set ::buffer_width [expr {[$buffer getWidth] / double($dbu)}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc column_centre {index} {
  lassign [lindex $::columns $index] x0 x1
  return [expr {($x0 + $x1) / 2.0}]
}

proc nearest_column {x} {
  set best 0
  foreach column $::columns index [lsearch -all $::columns *] {
    if {abs([column_centre $index] - $x) < abs([column_centre $best] - $x)} {
      set best $index
    }
  }
  return $best
}

# A repeater beside the stage pairs stands in the north or south channel
# above or below its column, its neighbours in the channel's rows and then
# in further columns of cells to either side. One in the field stands in
# its column at the height of the net's run, its neighbours across the
# column and then in rows above and below. Legalization moves them little.
proc repeater_location {index side run_y in_channel} {
  global slot_count site_width row_height dbu buffer_width
  set centre [column_centre $index]
  set step [expr {ceil(($buffer_width + 0.2) / $site_width) * $site_width}]
  if {$in_channel && $centre > $::stage_zone} {
    set key "$index $side"
    set count [expr {[dict exists $slot_count $key] ? [dict get $slot_count $key] : 0}]
    dict set slot_count $key [expr {$count + 1}]
    set rows [expr {$side eq "north" ? $::north_rows : $::south_rows}]
    set lane [expr {$count / [llength $rows]}]
    set y [lindex $rows [expr {$count % [llength $rows]}]]
    set x [expr {$centre - $buffer_width / 2 + (($lane % 2) ? 1 : -1) * (($lane + 1) / 2) * $step}]
  } else {
    lassign [lindex $::columns $index] x0 x1
    set across [expr {max(1, int(($x1 - $x0 - 1.0) / $step))}]
    set key "$index [expr {round($run_y / 5.0)}]"
    set count [expr {[dict exists $slot_count $key] ? [dict get $slot_count $key] : 0}]
    dict set slot_count $key [expr {$count + 1}]
    set level [expr {$count / $across}]
    set x [expr {$x0 + 0.5 + ($count % $across) * $step}]
    set y [expr {$run_y + (($level % 2) ? 1 : -1) * (($level + 1) / 2) * $row_height}]
    set y [expr {min(max($y, $::field_y), $::field_top - $row_height)}]
  }
  set x [expr {floor($x / $site_width) * $site_width}]
  set y [expr {floor($y / $row_height) * $row_height}]
  return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# Puts a repeater on a net at a column. Its output takes over the given
# loads. The repeaters are kept from the repair that follows global
# placement and freed before timing repair, which may size them but takes
# out no buffer (SKIP_BUFFER_REMOVAL).
proc add_repeater {net loads index side run_y crossing} {
  global block buffer repeaters
  set name bus_repeater_$repeaters
  incr repeaters
  set inst [odb::dbInst_create $block $buffer $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lassign [repeater_location $index $side $run_y $crossing] location_x location_y
  $inst setLocation $location_x $location_y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output
}

source [file join [file dirname [info script]] regions.tcl]

proc between {a b x0 x1} {
  return [expr {min($a, $b) < $x0 && max($a, $b) > $x1}]
}

# LONG NETS
# Nets of more than 16 pins (clock, reset, hold and scan enable) reach the
# partitions' south pins and are left to the router.
set segments {}
set repeated_nets 0
set crossing_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[$driver getInst] isPlaced]} {
    continue
  }
  lassign [pin_centre $driver] driver_x driver_y
  set loads {}
  set far_x $driver_x
  set far_y $driver_y
  set north 0
  set crossing 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![[$iterm getInst] isPlaced]} {
      continue
    }
    lassign [pin_centre $iterm] load_x load_y
    lappend loads [list $iterm $load_x]
    if {abs($load_x - $driver_x) > abs($far_x - $driver_x)} {
      set far_x $load_x
      set far_y $load_y
    }
    foreach x $stage_x {
      if {[between $driver_x $load_x $x [expr {$x + $stage_width}]]} {
        set crossing 1
        incr north [expr {$load_y > $field_middle ? 1 : -1}]
        break
      }
    }
  }
  if {!$crossing && abs($far_x - $driver_x) <= $spacing} {
    continue
  }
  set side [expr {$north > 0 || ($north == 0 && $driver_y > $field_middle) ? "north" : "south"}]
  set direction [expr {$far_x > $driver_x ? 1 : -1}]
  set run_y [expr {$driver_x < $stage_zone ? $driver_y : $far_y}]

  # Fixed stops: the column of the driver, so that no weak driver or
  # partition port drives a long wire, the column beside each load that
  # lies beside the stage pairs, and the column where the net enters or
  # leaves them. The driver's column may lie just behind it, on the far
  # side of its pin.
  set stops [list [nearest_column $driver_x]]
  foreach item $loads {
    set x [lindex $item 1]
    if {$x > $stage_zone} {
      set index [nearest_column $x]
      set centre [column_centre $index]
      if {($centre - $driver_x) * $direction > 0 && ($centre - $far_x) * $direction < 0} {
        lappend stops $index
      }
    }
  }
  if {[between $driver_x $far_x $stage_zone $stage_zone]} {
    lappend stops [nearest_column [expr {$stage_zone + $channel / 2}]]
  }
  set stops [lsort -unique -integer $stops]

  # Spacing stops between the fixed ones, at the columns nearest to even
  # steps of at most the spacing.
  set ends [concat [list $driver_x] [lmap index $stops {column_centre $index}] [list $far_x]]
  set ends [lsort -real -unique $ends]
  foreach low [lrange $ends 0 end-1] high [lrange $ends 1 end] {
    set count [expr {int(ceil(($high - $low) / $spacing)) - 1}]
    for {set step 1} {$step <= $count} {incr step} {
      set index [nearest_column [expr {$low + $step * ($high - $low) / ($count + 1)}]]
      set x [column_centre $index]
      if {$x > $low && $x < $high} {
        lappend stops $index
      }
    }
  }
  set stops [lsort -unique -integer $stops]
  if {![llength $stops]} {
    continue
  }
  if {$direction < 0} {
    set stops [lreverse $stops]
  }

  incr repeated_nets
  incr crossing_nets $crossing
  set driving $net
  set previous_x $driver_x
  set previous_pin ""
  foreach index $stops {
    set x [column_centre $index]
    set further {}
    foreach item $loads {
      if {($x - [lindex $item 1]) * $direction < 0} {
        lappend further [lindex $item 0]
      }
    }
    set driving [add_repeater $driving $further $index $side $run_y $crossing]
    set name [[$driving getFirstOutput] getInst]
    set name [$name getName]
    lappend segments [list [expr {$previous_pin eq "" ? "$name/A" : $previous_pin}] $previous_x $x $driver]
    set previous_pin $name/Y
    set previous_x $x
  }
  lappend segments [list $previous_pin $previous_x $far_x $driver]
}

# SEGMENT LAYERS
# Over the field M6 is the only free west-to-east layer, and M7 takes the
# turns. Beside the stage pairs the return bus (driven from a stage pair)
# keeps M6 and M7 and every other bus takes M4 and M5, because one channel
# has 183 M6 tracks for about 260 wires.
set field_pins {}
set return_pins {}
set channel_pins {}
foreach segment $segments {
  lassign $segment pin x0 x1 driver
  if {min($x0, $x1) < $stage_zone} {
    lappend field_pins $pin
  } elseif {[[[$driver getInst] getMaster] getName] eq $::env(TOP_STAGE_MASTER)} {
    lappend return_pins $pin
  } else {
    lappend channel_pins $pin
  }
}
if {[llength $field_pins] || [llength $return_pins]} {
  bus_net_layers M6-M7 [get_nets -of_objects [get_pins [concat $field_pins $return_pins]]]
}
if {[llength $channel_pins]} {
  bus_net_layers M4-M5 [get_nets -of_objects [get_pins $channel_pins]]
}

global_connect
puts "bus_repeaters: $::repeaters repeaters on $repeated_nets nets, $crossing_nets of them past a stage pair"
puts "bus_repeaters: segments on M6-M7 over the field [llength $field_pins], beside the stage pairs\
  [llength $return_pins] on M6-M7 and [llength $channel_pins] on M4-M5"
