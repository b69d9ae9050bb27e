# RELEASED LAYOUT
# The released final database and its constraints, with the parasitics of its
# sign-off run at each corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design released.odb released.sdc

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT_DIR)/entry_eco.txt w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

proc worst_slack {corner kind} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner] 0]
  return [get_property $path slack]
}

proc slack_line {label} {
  set values {}
  foreach corner {slow fast} {
    lappend values [format "%s setup %.1f hold %.1f" $corner [worst_slack $corner max] [worst_slack $corner min]]
  }
  note "$label: [join $values {, }] (ps)"
}
slack_line "released, sign-off parasitics"

# START STATE
# Every instance's place, orientation, master and status, and every net's
# pins, so that what the ECO changes can be listed and rerouted.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_places [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

proc released_changes {label} {
  set moved {}
  set resized {}
  set present 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_places $name]} {
      continue
    }
    incr present
    lassign [dict get $::start_places $name] location orient master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    }
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  set removed [expr {[dict size $::start_places] - $present}]
  note "released cells moved: [llength $moved], resized: [llength $resized], removed: $removed ($label)"
  if {[llength $moved] > 0} {
    note "  moved: [lrange $moved 0 9]"
  }
}

# PATCHED CONES
# eco_cone_cells and eco_cone_sinks, from the released and the patched
# synthesized netlists. Registers keep their names through the layout flow,
# which escapes the brackets of a name.
source $::env(ECO_CONES)

proc find_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the released layout"
  }
  return $inst
}

# An input port is read behind its port buffer, so that the port keeps one
# load.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mean_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The changed registers' inputs
set sink_points {}
foreach sink $eco_cone_sinks {
  if {[lsearch -exact -index 0 $eco_new_registers [lindex $sink 0]] < 0} {
    lappend sink_points [pin_center [[find_register [lindex $sink 0]] findITerm [lindex $sink 1]]]
  }
}
set sink_center [mean_of $sink_points]

proc nearest_pin {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    set center [pin_center $iterm]
    set distance [expr {abs([lindex $center 0] - [lindex $point 0]) + abs([lindex $center 1] - [lindex $point 1])}]
    if {[llength $best] == 0 || $distance < [lindex $best 0]} {
      set best [list $distance $center]
    }
  }
  return [lindex $best 1]
}

# Of the released nets that carry a signal, the one that passes nearest the
# new registers
proc nearest_net {names {point {}}} {
  # Copies driven by a register, buffer or inverter come first: a gate's
  # output can agree with a signal on every pattern and still differ
  # (reset against reset or a rare term).
  set plain {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"
        && [regexp {^(BUF|INV|HB|SDF|DFF)} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      lappend plain $name
    }
  }
  if {[llength $plain] > 0} {
    set names $plain
  }
  set best NULL
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    # A port's own net is never loaded: the port keeps its buffer alone.
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[llength $point] == 0} {
      return $net
    }
    lassign [nearest_pin $net $point] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: none of the nets $names is in the released layout"
  }
  return $best
}

set new_nets [dict create]
proc resolve {reference} {
  return [resolve_net $reference]
}

proc resolve_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::new_nets $name]
    }
    register {
      set iterm [[find_register $name] findITerm $pin]
      if {[dict exists $::source_anchor $reference] && [$iterm getNet] ne "NULL"} {
        dict set ::leaf_point [[$iterm getNet] getName] [dict get $::source_anchor $reference]
      }
      if {[$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin drives no net in the released layout"
      }
      return [$iterm getNet]
    }
    port {
      return [port_net $name]
    }
    database {
      set point [expr {[info exists ::anchor] ? $::anchor : {}}]
      if {[dict exists $::source_anchor $reference]} {
        set point [dict get $::source_anchor $reference]
      }
      set net [nearest_net [lrange $reference 1 end] $point]
      if {[llength $point] > 0} {
        dict set ::leaf_point [$net getName] $point
      }
      return $net
    }
    default {
      error "eco: unhandled cone leaf $reference"
    }
  }
}

# A new register starts at the mean place of the drivers of the released
# signals that its cone reads, and the new logic gathers around the new
# registers.
set register_points {}
set register_anchor [dict create]
set source_anchor [dict create]
set leaf_point [dict create]
foreach entry $eco_new_registers {
  lassign $entry name master_name outputs siblings sources
  set points {}
  foreach source $sources {
    set net [resolve_net $source]
    if {[$net getFirstOutput] ne "NULL"} {
      lappend points [pin_center [$net getFirstOutput]]
    }
  }
  if {[llength $points] == 0} {
    error "eco: the cone of $name reads no released signal"
  }
  set point [mean_of $points]
  note [format "anchor of %s: (%.1f, %.1f) um from %d sources" $name [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}] [llength $points]]
  dict set register_anchor [string map {[ \\[ ] \\]} $name] $point
  lappend register_points $point
}
set anchor [expr {[llength $register_points] > 0 ? [mean_of $register_points] : $sink_center}]

# A released signal is taken from its copy nearest the new register whose
# cone reads it.
set source_anchor [dict create]
foreach entry $eco_new_registers {
  lassign $entry name master_name outputs siblings sources
  foreach source $sources {
    if {![dict exists $source_anchor $source]} {
      dict set source_anchor $source [dict get $register_anchor [string map {[ \\[ ] \\]} $name]]
    }
  }
}


# Fan-in cone of a net in the database, back to registers and ports
proc database_cone {nets} {
  set cells [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $cells [$inst getName]] || [regexp {^(ICG|SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cells
}

set old_nets {}
foreach sink $eco_cone_sinks {
  lassign $sink name pin
  if {[lsearch -exact -index 0 $eco_new_registers $name] < 0} {
    lappend old_nets [[[find_register $name] findITerm $pin] getNet]
  }
}
set replaced [database_cone $old_nets]
note "replaced cones in the released layout: [dict size $replaced] cells"
note "patched cones from synthesis: [llength $eco_cone_cells] cells"

# LATE LEAF NETS
# Released nets that at least ECO_ISOLATION_LOADS new pins read and whose
# worst path has less than ECO_ISOLATION_SLACK (ps) of setup slack, on
# sign-off's parasitics
set late_leaf_nets {}
set new_loads [dict create]
foreach entry $eco_cone_cells {
  foreach connection [lindex $entry 3] {
    set reference [lrange $connection 1 end]
    if {[lindex $reference 0] ni {new tie}} {
      dict incr new_loads [[resolve_net $reference] getName]
    }
  }
}
dict for {name count} $new_loads {
  if {$count < $::env(ECO_ISOLATION_LOADS)} {
    continue
  }
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set path [lindex [find_timing_paths -through [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
                      -path_delay max -corner slow] 0]
  if {$path ne "" && [get_property $path slack] < $::env(ECO_ISOLATION_SLACK)} {
    lappend late_leaf_nets $name
  }
}
note "late released nets that the new cones read: [llength $late_leaf_nets]"

# EDITS
# The router's incremental session starts before any net changes, so that
# the changed nets get new guides.
remove_fillers
global_route -start_incremental

set new_insts {}
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master_name outputs siblings sources
  # The layout's names escape the brackets of a register name, as the flow
  # writes them: an unescaped one reads as a bus bit in the DEF.
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [string map {[ \\[ ] \\]} $name]]
  lappend new_insts $inst
  lappend new_registers $inst
  foreach connection $outputs {
    [$inst findITerm [lindex $connection 0]] connect [resolve [lrange $connection 1 end]]
  }
}
foreach entry $eco_cone_cells {
  lassign $entry name master_name source connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach connection $connections {
    set pin [lindex $connection 0]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect [resolve [lrange $connection 1 end]]
  }
}
foreach sink $eco_cone_sinks {
  lassign $sink name pin
  set iterm [[find_register $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [resolve [lrange $sink 2 end]]
}

# ISOLATION OF LATE RELEASED NETS
# A released net that the new cones read, and whose worst path had less
# than ECO_ISOLATION_SLACK (ps) of setup slack, feeds them through a buffer
# of its own at its driver, so that its released loads keep their timing.
# The chain output register's bits drive the chain's ports with a few ps to
# spare, and their new loads alone cost one of them 31 ps.
set isolated 0
foreach name $late_leaf_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [pin_center $driver] x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(ECO_ISOLATION_BUFFER)] 0] -net [get_nets [$net getName]] \
    -load_pins $loads -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name eco_isolation -net_name eco_isolation
  incr isolated
}
foreach inst [$block getInsts] {
  if {[string match eco_isolation* [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
    lappend new_insts $inst
  }
}
note "released nets read through an isolation buffer: $isolated"

# DEAD GATES
# Released gates of the replaced cones that nothing reads any more, swept
# from the old register inputs backwards.
set removed {}
set nets $old_nets
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set readers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $readers] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![dict exists $replaced [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $nets} {
      lappend nets [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
note "released gates left unloaded and removed: [llength $removed]"
set channel [open $::env(ECO_REPORT_DIR)/removed_cells.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# PLACEMENT
# A new register starts among the released registers on its clock gate, and
# stays there. Every other new cell starts at the mean place of the pins
# that it is wired to, and the new cells settle among themselves. A released
# net counts at its pin nearest the new registers, where the router joins
# the new pins to its wires: the entry's chain output register reads the
# launch lanes at the slice's north edge, so the compare goes there and not
# to the middle of the slice, where the launch registers lie. The legalizer
# then takes each cell to the nearest free sites, with every released cell
# locked.
set positions [dict create]
set fixed_neighbours [dict create]
set new_neighbours [dict create]
foreach inst $new_insts {
  set fixed {}
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set released_pins 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[lsearch -exact $new_insts [$other getInst]] >= 0} {
        lappend movable [[$other getInst] getName]
      } else {
        incr released_pins
      }
    }
    if {$released_pins > 0} {
      set point $anchor
      if {[dict exists $leaf_point [$net getName]]} {
        set point [dict get $leaf_point [$net getName]]
      }
      lappend fixed [nearest_pin $net $point]
    }
  }
  dict set fixed_neighbours [$inst getName] $fixed
  dict set new_neighbours [$inst getName] $movable
}

# A cell of a new register's cone starts at that register, and the rest
# settle between them.
set owners [dict create]
foreach entry $eco_cone_cells {
  if {[lindex $entry 4] ne ""} {
    dict set owners [lindex $entry 0] [lindex $entry 4]
  }
}
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $register_anchor $name]} {
    dict set positions $name [dict get $register_anchor $name]
    continue
  }
  if {[dict exists $owners $name]} {
    dict set positions $name [dict get $register_anchor [string map {[ \\[ ] \\]} [dict get $owners $name]]]
    continue
  }
  set fixed [dict get $fixed_neighbours $name]
  dict set positions $name [expr {[llength $fixed] > 0 ? [mean_of $fixed] : $anchor}]
}
for {set round 0} {$round < 50} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $register_anchor $name] || [dict exists $owners $name]} {
      dict set next $name [dict get $positions $name]
      continue
    }
    set points [dict get $fixed_neighbours $name]
    foreach other [dict get $new_neighbours $name] {
      lappend points [dict get $positions $other]
    }
    dict set next $name [mean_of $points]
  }
  set positions $next
}

foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose

# CLOCK AND SCAN OF THE NEW REGISTERS
# A new register takes the clock net of the nearest released register on
# its gate, and goes into that register's scan chain just ahead of it, with
# its scan enable.
proc distance_between {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

foreach entry $eco_new_registers {
  lassign $entry name master_name outputs siblings
  set inst [find_register $name]
  set nearest NULL
  foreach sibling $siblings {
    set other [find_register $sibling]
    if {$nearest eq "NULL" || [distance_between $inst $other] < [distance_between $inst $nearest]} {
      set nearest $other
    }
  }
  if {$nearest eq "NULL"} {
    error "eco: no released register shares the clock of $name"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set scan_input [[$nearest findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_input
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
  note "new register $name: clock [[[$inst findITerm CLK] getNet] getName], scan chain ahead of [$nearest getName]"
}

# REPAIR OF THE NEW LOGIC
# Slew, load and setup of the new cells and nets, on placement estimates,
# with every released cell kept as it is.
set released_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    lappend released_cells [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match eco_isolation* [$inst getName]]} {
    lappend released_cells [$inst getName]
  }
}
set released_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_pins [$net getName]]} {
    lappend released_nets [$net getName]
  }
}
set_dont_touch [get_cells $released_cells]
set_dont_touch [get_nets $released_nets]
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
# The repair works on placement estimates. The released nets take sign-off's
# parasitics again, and the timer estimates those that are new or have new
# pins: on estimates alone the released paths read up to 160 ps worse.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
slack_line "placed, estimated"
repair_design -verbose
released_changes "after repair_design"
repair_timing -setup -setup_margin 0 -verbose
released_changes "after repair_timing"
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
unset_dont_touch [get_cells $released_cells]
unset_dont_touch [get_nets $released_nets]
check_placement -verbose
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_insts $inst
  }
}
note "new cells after repair: [llength $new_insts]"
set heights [dict create]
foreach inst $new_insts {
  dict incr heights [expr {[lindex [$inst getLocation] 1] / (40 * $dbu) * 40}]
}
note "new cells by height (um, 40 um bands): [lsort -integer -stride 2 -index 0 $heights]"
slack_line "repaired, estimated"
report_checks -path_delay max -corner slow -digits 1 -fields {cap slew fanout}
# ECO_STOP_AFTER=repair ends the run here, to judge a change on the
# repaired placement before routing it.
if {[info exists ::env(ECO_STOP_AFTER)] && $::env(ECO_STOP_AFTER) eq "repair"} {
  close $report
  exit
}

set distances {}
foreach inst $new_insts {
  if {![dict exists $positions [$inst getName]]} {
    continue
  }
  lassign [dict get $positions [$inst getName]] x y
  set box [$inst getBBox]
  lappend distances [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
}
note [format "new cells placed: %d, moved by the legalizer %.1f um on average, %.1f um at most" \
  [llength $new_insts] [expr {[::tcl::mathop::+ {*}$distances] / [llength $distances]}] [lindex [lsort -real $distances] end]]

# ROUTING OF THE CHANGES
# A net is rerouted where its pins, or the place or size of a cell on it,
# differ from the snapshot. A released net that only gained pins keeps its
# wires, and the router joins the new pins to them. A net that lost a pin,
# or whose cell moved, is rerouted whole, so that no wire is left dangling.
proc take_snapshot {} {
  set ::snapshot_pins [dict create]
  set ::snapshot_places [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::snapshot_pins [$net getName] [net_pins $net]
    }
  }
  foreach inst [$::block getInsts] {
    dict set ::snapshot_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

proc route_changes {round} {
  set touched [dict create]
  set extended 0
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::snapshot_places $name]
        && [dict get $::snapshot_places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend moved [[$iterm getNet] getName]
        }
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::snapshot_pins $name]} {
      dict set touched $name $net
      continue
    }
    set before [dict get $::snapshot_pins $name]
    set now [net_pins $net]
    set lost [expr {[lsearch -exact $moved $name] >= 0}]
    if {$before eq $now && !$lost} {
      continue
    }
    dict set touched $name $net
    foreach pin $before {
      if {[lsearch -exact -sorted $now $pin] < 0} {
        set lost 1
        break
      }
    }
    if {$lost} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    } else {
      incr extended
    }
  }
  note "round $round: nets rerouted: [dict size $touched], of which $extended keep their wires and gain pins"
  dict for {name net} $touched {
    lappend ::rerouted $name
  }
  global_connect
  global_route -end_incremental

  detailed_route -output_drc $::env(ECO_REPORT_DIR)/entry_eco_drc_$round.rpt \
    -droute_end_iter $::env(ECO_DROUTE_END_ITER) -verbose 1
  note "round $round: router violations: [detailed_route_num_drvs]"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_layout $::env(ECO_REPORT_DIR)/extract_$round [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
    $::env(LEVEL_SDC)
  slack_line "round $round, routed and extracted"
  report_checks -path_delay max -format full_clock_expanded -digits 1 -corner slow
  report_checks -path_delay min -digits 1 -corner fast
}

source $::env(FLOW_COMMON_DIR)/extraction.tcl
set rerouted {}
set ::snapshot_pins $start_pins
set ::snapshot_places [dict create]
dict for {name entry} $start_places {
  dict set ::snapshot_places $name [list [lindex $entry 0] [lindex $entry 2]]
}
route_changes 1

# ROUTED REPAIR
# Where the extracted wires leave setup or hold short, the new logic is
# sized, buffered and padded again, with every released cell and net kept,
# and only what that changes is rerouted.
if {[worst_slack slow max] < 0 || [worst_slack fast min] < 0 || [worst_slack slow min] < 0} {
  take_snapshot
  remove_fillers
  global_route -start_incremental
  set kept_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] || [string match eco_isolation* [$inst getName]]} {
      lappend kept_cells [$inst getName]
    }
  }
  set_dont_touch [get_cells $kept_cells]
  set_dont_touch [get_nets $released_nets]
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
  unset_dont_touch [get_cells $kept_cells]
  unset_dont_touch [get_nets $released_nets]
  check_placement -verbose
  route_changes 2
}
note "nets rerouted in all: [llength [lsort -unique $rerouted]]"

# CHANGES
released_changes final
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
