# RAM CLOCKS
# Each RAM gets a clock buffer of its own beside its clock pins, driven from
# the net that feeds the nearest leaf buffer of the register tree, so that
# it is clocked with the flops around it. Hung on the leaf net itself, two
# RAM pins made a load of 111 fF and a slew of 190 ps.
#
# RAM_CLOCK_LEAD names RAM masters whose feed moves the given number of tree
# levels further up. The RAM views ask 50 ps of hold at every corner, which
# at the fast corner took up to nine hold buffers on a delay line's read
# address, each about twice as slow at the slow corner, so a RAM whose
# inputs come from registers close by gains setup on its inputs as well as
# on its outputs when it is clocked a little ahead of them.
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

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

set ram_clock_lead {}
if {[info exists ::env(RAM_CLOCK_LEAD)]} {
  set ram_clock_lead $::env(RAM_CLOCK_LEAD)
}

# Up the tree from a leaf buffer's feed
proc feed_above {feed levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set upper [$feed getFirstOutput]
    if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
      break
    }
    set feed [input_net [$upper getInst]]
  }
  return $feed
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
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    dict set leaves [$net getName] [list [$box xCenter] [$box yCenter] [[input_net $driver] getName]]
  }
}

set rams [dict create]
foreach pin $::ram_clock_pins {
  lassign $pin inst_name mterm_name
  dict lappend rams $inst_name $mterm_name
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set count 0
dict for {inst_name mterm_names} $rams {
  set inst [$block findInst $inst_name]
  set pin_box [[$inst findITerm [lindex $mterm_names 0]] getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  set best ""
  set best_distance 0
  dict for {name location} $leaves {
    lassign $location leaf_x leaf_y feed
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "no leaf of the register tree for $inst_name"
  }
  set master_name [[$inst getMaster] getName]
  if {[dict exists $ram_clock_lead $master_name]} {
    set best [[feed_above [$block findNet $best] [dict get $ram_clock_lead $master_name]] getName]
  }
  set buffer [odb::dbInst_create $block $buffer_master "ram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "ram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $best]
  [$buffer findITerm Y] connect $net
  foreach mterm_name $mterm_names {
    [$inst findITerm $mterm_name] connect $net
  }
  $buffer setLocation [expr {$x - 4 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on its own buffer from %s, %.1f um from the leaf buffer" $inst_name $best [expr {$best_distance / double($dbu)}]]
  incr count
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

source $common/port_hold.tcl
repair_timing_helper
source $common/shift_hold.tcl
if {[info exists ::env(SCAN_ENABLE_TREE_TCL)]} {
  source $::env(SCAN_ENABLE_TREE_TCL)
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
