# REGIONAL REGISTERS
# Sourced by bus_repeaters.tcl after global placement. The registers of the
# reset and advance trees (TOP_REGION_REGISTERS) each feed one region of
# the floorplan. Each is moved to the median of the partition pins that it
# drives or, where it drives none, of all the pins that it drives, counted
# through buffers and inverters. The pin register goes to its port. The
# buffers and inverters behind a register and the gate that alone feeds it
# go with it, because they were placed for the register's old place. A
# point over a macro goes to the nearest column at the same height.

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pins driven through buffers and inverters, and the buffers passed
proc driven_pins {net buffers_name} {
  upvar $buffers_name buffers
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend buffers $inst
      lappend pins {*}[driven_pins [output_net $inst] buffers]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set wanted 0
  foreach pattern $::env(TOP_REGION_REGISTERS) {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted || ![[$inst getMaster] isSequential]} {
    continue
  }

  # The port behind the data input, through buffers
  set data_net [[$inst findITerm D] getNet]
  set port ""
  set net $data_net
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [lindex [$net getBTerms] 0]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [input_net [$driver getInst]]
  }

  set companions {}
  set pins [driven_pins [output_net $inst] companions]
  if {$port ne ""} {
    set box [$port getBBox]
    set target_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set target_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    set block_pins [lmap pin $pins {expr {[[[$pin getInst] getMaster] isBlock] ? $pin : [continue]}}]
    if {[llength $block_pins]} {
      set pins $block_pins
    }
    if {![llength $pins]} {
      continue
    }
    set target_x [median [lmap pin $pins {lindex [pin_centre $pin] 0}]]
    set target_y [median [lmap pin $pins {lindex [pin_centre $pin] 1}]]
    set feeder [$data_net getFirstOutput]
    if {$feeder ne "NULL" && [$data_net getITermCount] == 2 && ![[[$feeder getInst] getMaster] isBlock]
        && ![[[$feeder getInst] getMaster] isSequential]} {
      lappend companions [$feeder getInst]
    }
  }
  set target_y [expr {min(max($target_y, $row_height), $die_height - 2 * $row_height)}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    if {$target_x * $dbu > [$box xMin] && $target_x * $dbu < [$box xMax]
        && $target_y * $dbu > [$box yMin] && $target_y * $dbu < [$box yMax]} {
      set target_x [column_centre [nearest_column $target_x]]
      break
    }
  }
  set x [expr {round(floor($target_x / $site_width) * $site_width * $dbu)}]
  set y [expr {round(floor($target_y / $row_height) * $row_height * $dbu)}]
  foreach cell [concat [list $inst] $companions] {
    if {[$cell getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      $cell setLocation $x $y
    }
  }
  puts [format "regions: %s at (%.1f, %.1f) um with %d cells" $name $target_x $target_y [llength $companions]]
  incr moved
}
puts "regions: $moved registers moved to their regions"
