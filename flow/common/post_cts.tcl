# RAM CLOCKS
# Each RAM clock pin joins the leaf net of the nearest flop that the clock
# reaches through buffers alone, not through a clock gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set common [file dirname [info script]]

proc reached_through_buffers {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {[reached_through_buffers $net]} {
    set box [[[$net getFirstOutput] getInst] getBBox]
    dict set leaves [$net getName] [list [$box xCenter] [$box yCenter]]
  }
}

foreach pin $::ram_clock_pins {
  lassign $pin inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  set x [[$iterm getBBox] xCenter]
  set y [[$iterm getBBox] yCenter]
  set best ""
  set best_distance 0
  dict for {name location} $leaves {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "no leaf of the register tree for $inst_name/$mterm_name"
  }
  $iterm connect [$block findNet $best]
  puts [format "clock: %s/%s on %s, %.1f um from its buffer" $inst_name $mterm_name $best [expr {$best_distance / double($dbu)}]]
}

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which the
# constraints can give only once the tree is built, so they are read again
# here before repair. The stock repair after the tree is skipped for this.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
source $common/shift_hold.tcl

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
