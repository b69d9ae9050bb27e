# BUS REPEATERS
# Sourced after global placement. The twiddle and return buses pass the
# stage pairs in the north and south channels, where the partitions leave
# M1 to M6 free. Each bit gets a repeater at the mouth of every channel
# that it enters or leaves, so that every segment of the net lies inside
# channels or over the field and no route within its bounding box crosses
# a stage pair. The detailed placement that follows legalizes them.

source [file join [file dirname [info script]] stations.tcl]

set buffer [$db findMaster $::env(TOP_BUS_BUFFER)]
set field_top [expr {$field_y + $field_height}]
set field_middle [expr {$field_y + $field_height / 2}]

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

# The flow sources this file inside a procedure, so what the procedures
# below share is made global by name.
foreach name {block buffer dbu north_rows south_rows site_width} {
  set ::$name [set $name]
}
set ::mouth_count [dict create]
set ::repeaters 0

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Repeaters at one mouth are stacked in the free rows of its channel, one
# column of rows after another, so that legalization moves them little.
proc mouth_location {x side} {
  global mouth_count north_rows south_rows site_width dbu
  set key "$x $side"
  set index [expr {[dict exists $mouth_count $key] ? [dict get $mouth_count $key] : 0}]
  dict set mouth_count $key [expr {$index + 1}]
  set rows [expr {$side eq "north" ? $north_rows : $south_rows}]
  set column [expr {$index / [llength $rows]}]
  set row_y [lindex $rows [expr {$index % [llength $rows]}]]
  set column_x [expr {$x + (($column % 2) ? 1 : -1) * (($column + 1) / 2) * 12 * $site_width}]
  set column_x [expr {floor($column_x / $site_width) * $site_width}]
  return [list [expr {round($column_x * $dbu)}] [expr {round($row_y * $dbu)}]]
}

# Puts a repeater on a net at a mouth. Its output takes over the given loads.
proc add_repeater {net loads x side} {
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
  lassign [mouth_location $x $side] location_x location_y
  $inst setLocation $location_x $location_y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output
}

# MOUTHS
# West to east: the channels beside the entry, the middle of each
# half-field (in the north or south channel), the channels west of each
# stage pair and the east edge column.
set mouths [list [expr {$entry_x - $channel / 2}] [expr {$entry_x + $entry_width + $channel / 2}]]
foreach half [list $west_pairs $east_pairs] {
  lassign [lindex $half 2] west_bank_x
  lappend mouths [expr {$west_bank_x - $channel / 2}]
}
foreach x $stage_x {
  lappend mouths [expr {$x - $channel / 2}]
}
lappend mouths [expr {[lindex $stage_x end] + $stage_width + $channel / 2}]
set mouths [lsort -real $mouths]

# CROSSING NETS
# A net with a stage pair between its driver and a load is rebuilt as a
# chain of repeaters, one at each mouth from the driver towards its
# farthest load, on the side of the field where most of the crossing pins
# lie. Each repeater takes over the loads beyond it on that side. Nets of
# more than 16 pins (clock, reset, hold and scan enable) reach the
# partitions' south pins and are left to the router. The repeaters are kept
# from timing repair, which would remove them.
proc between {a b x0 x1} {
  return [expr {min($a, $b) < $x0 && max($a, $b) > $x1}]
}

set crossing_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16 || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![[$driver getInst] isPlaced]} {
    continue
  }
  lassign [pin_centre $driver] driver_x driver_y
  set loads {}
  set far_x $driver_x
  set north 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![[$iterm getInst] isPlaced]} {
      continue
    }
    lassign [pin_centre $iterm] load_x load_y
    lappend loads [list $iterm $load_x]
    foreach x $stage_x {
      if {[between $driver_x $load_x $x [expr {$x + $stage_width}]]} {
        incr north [expr {$load_y > $field_middle ? 1 : -1}]
        if {abs($load_x - $driver_x) > abs($far_x - $driver_x)} {
          set far_x $load_x
        }
        break
      }
    }
  }
  if {$far_x == $driver_x} {
    continue
  }
  incr crossing_nets
  set side [expr {$north > 0 || ($north == 0 && $driver_y > $field_middle) ? "north" : "south"}]
  set direction [expr {$far_x > $driver_x ? 1 : -1}]
  set passed {}
  foreach mouth $mouths {
    if {min($driver_x, $far_x) < $mouth && $mouth < max($driver_x, $far_x)} {
      lappend passed $mouth
    }
  }
  if {$direction < 0} {
    set passed [lreverse $passed]
  }
  set driving $net
  foreach mouth $passed {
    set further {}
    foreach item $loads {
      if {($mouth - [lindex $item 1]) * $direction < 0} {
        lappend further [lindex $item 0]
      }
    }
    set driving [add_repeater $driving $further $mouth $side]
  }
}

global_connect
puts "bus_repeaters: $::repeaters repeaters on $crossing_nets nets that pass a stage pair"
