# STATIONS
# Sourced after global placement. The registers and gates of each station
# are moved to the nearest point of their column or pair channel, and
# detailed placement legalizes them there. Fences (regions) were tried
# first: the global placer left their cells far outside, and the
# legalizer kept every other cell out of them, so that repair buffers on
# the stations' nets landed up to 650 um away.

source [file join [file dirname [info script]] field.tcl]

# CONES
# The cells that a group of nets reaches through at most a given number of
# gates. Buffers and inverters, which placement and repair add in chains,
# count as no gate. The walk stops at macros and partitions and at nets of
# more than 16 pins (clock, reset, hold and scan enable), which every group
# shares.
proc cone {nets depth} {
  set cells [dict create]
  set seen [dict create]
  set queue {}
  foreach net $nets {
    lappend queue [list $net 0]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] ne "SIGNAL"
        || [llength [$net getITerms]] > 16} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $cells $inst]} {
        continue
      }
      dict set cells $inst 1
      set next [expr {[regexp {^(BUF|INV|CKINV)} [$master getName]] ? $level : $level + 1}]
      if {$next > $depth} {
        continue
      }
      foreach other [$inst getITerms] {
        lappend queue [list [$other getNet] $next]
      }
    }
  }
  return [dict keys $cells]
}

# GROUPS
# Every group is a box and the cells of its cones. A cell that the cones of
# two groups reach stays where the placer put it.
set boxes [dict create]
set members [dict create]
proc claim {region box cells} {
  upvar boxes boxes members members
  dict set boxes $region $box
  dict lappend members $region {*}$cells
}

# Edge stations: the logic between the west ports and the entry, and the
# output buffer, status and exit logic between the east ports and S3, the
# latter beside S3 and out of the corners where the return bus turns.
set west_nets {}
set east_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} {
    continue
  }
  set pin_x [expr {[[$bterm getBBox] xMin] / double($dbu)}]
  if {$pin_x < 1.0} {
    lappend west_nets [$bterm getNet]
  } elseif {$pin_x > $die_width - 1.0} {
    lappend east_nets [$bterm getNet]
  }
}
set east_column_x [expr {[lindex $stage_x end] + $stage_width}]
claim west_stations [list 0 0 [lindex $west_pairs 0 0] $die_height] [cone $west_nets 3]
claim east_stations [list $east_column_x $field_y $die_width [expr {$field_y + $field_height}]] [cone $east_nets 16]

# Bank-side logic: each bank's registers and gates, in its pair channel
foreach pair_channel $pair_channels pair_index [lsearch -all $pair_channels *] {
  lassign $pair_channel x0 y0 x1 y1
  foreach slot $slots {
    lassign $slot bank x
    if {$x + $bank_width < $x0 - 0.01 || $x > $x1 + 0.01} {
      continue
    }
    set nets {}
    foreach iterm [$bank getITerms] {
      lappend nets [$iterm getNet]
    }
    claim bank_pair_$pair_index $pair_channel [cone $nets 4]
  }
}

set owner [dict create]
dict for {region cells} $members {
  foreach inst [lsort -unique $cells] {
    dict lappend owner $inst $region
  }
}
set counts [dict create]
dict for {region cells} $members {
  lassign [dict get $boxes $region] x0 y0 x1 y1
  set low_x [expr {round($x0 * $dbu)}]
  set low_y [expr {round($y0 * $dbu)}]
  set high_x [expr {round($x1 * $dbu)}]
  set high_y [expr {round($y1 * $dbu)}]
  dict set counts $region 0
  foreach inst [lsort -unique $cells] {
    if {[llength [dict get $owner $inst]] != 1 || [[$inst getMaster] isBlock]
        || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
      continue
    }
    dict incr counts $region
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, $low_x), $high_x - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, $low_y), $high_y - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
  }
}
puts "stations: cells by group: $counts"
