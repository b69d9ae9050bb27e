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

# A net's wire, as its length and the count of its shapes and points
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire getLength] [$wire count] [$wire length]]
}

set start_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_wires [$net getName] [wire_print $net]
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

# A new register stands among the released registers of its clock gate, at
# the one nearest the mean place of the drivers of the released signals that
# its cone reads, so that its clock and scan enable come from a leaf beside
# it: the chain output register's gate has its leaves at the slice's north
# edge only, and a register of that gate placed at its data sources took a
# clock wire of 230 um (428.9 ps of clock slew). The new logic gathers around
# the new registers.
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
  set nearest {}
  foreach sibling $siblings {
    set center [pin_center [[find_register $sibling] findITerm CLK]]
    set distance [expr {abs([lindex $center 0] - [lindex $point 0]) + abs([lindex $center 1] - [lindex $point 1])}]
    if {[llength $nearest] == 0 || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $center $sibling]
    }
  }
  if {[llength $nearest] == 0} {
    error "eco: no released register shares the clock of $name"
  }
  lassign $nearest distance sibling_point sibling
  note [format "anchor of %s: (%.1f, %.1f) um, at %s, %.1f um from the mean of its %d sources (%.1f, %.1f) um" \
    $name [expr {[lindex $sibling_point 0] / $dbu}] [expr {[lindex $sibling_point 1] / $dbu}] $sibling \
    [expr {$distance / $dbu}] [llength $points] [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}]]
  dict set register_anchor [string map {[ \\[ ] \\]} $name] $sibling_point
  lappend register_points $sibling_point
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

# LATE AND FAR LEAF NETS
# Released nets that at least ECO_ISOLATION_LOADS new pins read and whose
# worst path has less than ECO_ISOLATION_SLACK (ps) of setup slack, on
# sign-off's parasitics, and those whose pins all lie more than
# ECO_ISOLATION_REACH (um) from the new register that reads them: a
# register of the flags gate took 43 fF of new wire to loads 150 um away.
set late_leaf_nets {}
set far_leaf_nets 0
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
  } elseif {[dict exists $leaf_point $name]} {
    set point [dict get $leaf_point $name]
    lassign [nearest_pin [$block findNet $name] $point] x y
    if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) > $::env(ECO_ISOLATION_REACH) * $dbu} {
      lappend late_leaf_nets $name
      incr far_leaf_nets
    }
  }
}
note "late or far released nets that the new cones read: [llength $late_leaf_nets], $far_leaf_nets of them far"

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
set tap_nets [dict create]
foreach name $late_leaf_nets {
  set net [$block findNet $name]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_ISOLATION_BUFFER)] eco_isolation_$isolated]
  set output [odb::dbNet_create $block eco_isolation_net_$isolated]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lappend new_insts $buffer
  dict set tap_nets $name [list [$buffer getName] [$output getName]]
  incr isolated
}

# Tapped nets that are a register's inverted output behind an inverter, with
# the register's own output tapped as well
set tap_pairs [dict create]
dict for {name tap} $tap_nets {
  set driver [[$block findNet $name] getFirstOutput]
  if {![regexp {^INV} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set input [[[$driver getInst] findITerm A] getNet]
  set source [$input getFirstOutput]
  if {[dict exists $tap_nets [$input getName]] && $source ne "NULL"
      && [regexp {^(SDF|DFF)} [[[$source getInst] getMaster] getName]]} {
    dict set tap_pairs $name [$input getName]
  }
}
note "released nets read through an isolation buffer: $isolated"

# FREE SITES FOR THE ISOLATION BUFFERS
# Each isolation buffer takes the free sites nearest its driver before the
# other new cells are placed, and keeps them. Legalized with the rest, they
# had been pushed 13 to 16 um from the chain output register's bits, whose
# port paths then lost 40 ps to the wires.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set rows [lsort -integer -index 0 $rows]
set spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [string match eco_isolation* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend spans $y [list [$box xMin] [$box xMax]]
  }
}

# The nearest place in a row's free spans, rows taken outwards from y
proc free_site {width x y} {
  set best {}
  set first [lindex $::rows 0 0]
  set middle [expr {max(0, min([llength $::rows] - 1, int(round(($y - $first) / double($::row_height)))))}]
  for {set step 0} {$step < [llength $::rows]} {incr step} {
    if {[llength $best] > 0 && ($step - 1) * $::row_height > [lindex $best 0]} {
      break
    }
    foreach index [lsort -unique [list [expr {$middle - $step}] [expr {$middle + $step}]]] {
      if {$index < 0 || $index >= [llength $::rows]} {
        continue
      }
      lassign [lindex $::rows $index] row_y row_x0 row_x1 orient site
      set dy [expr {abs($row_y - $y)}]
      set taken [expr {[dict exists $::spans $row_y] ? [lsort -integer -index 0 [dict get $::spans $row_y]] : {}}]
      set start $row_x0
      foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
        lassign $span x0 x1
        set low [expr {$row_x0 + int(ceil(($start - $row_x0) / double($site))) * $site}]
        set high [expr {$row_x0 + int(floor(($x0 - $width - $row_x0) / double($site))) * $site}]
        if {$low <= $high} {
          set place [expr {$row_x0 + int(round((min(max($x, $low), $high) - $row_x0) / double($site))) * $site}]
          set place [expr {min(max($place, $low), $high)}]
          set cost [expr {abs($place - $x) + $dy}]
          if {[llength $best] == 0 || $cost < [lindex $best 0]} {
            set best [list $cost $place $row_y $orient]
          }
        }
        set start [expr {max($start, $x1)}]
      }
    }
  }
  if {[llength $best] == 0} {
    error "eco: no free site of width $width in the rows"
  }
  return [lrange $best 1 end]
}

set held_cells [dict create]
foreach inst $new_insts {
  if {![string match eco_isolation* [$inst getName]]} {
    continue
  }
  set input {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  lassign [pin_center [$input getFirstOutput]] x y
  set box [[$inst getMaster] getWidth]
  lassign [free_site $box [expr {int($x - $box / 2)}] [expr {int($y)}]] place row_y orient
  $inst setOrient $orient
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
  dict lappend spans $row_y [list $place [expr {$place + $box}]]
  dict set held_cells [$inst getName] [pin_center [$inst findITerm A]]
}
set distances {}
dict for {name point} $held_cells {
  set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
  lassign [pin_center $driver] x y
  lappend distances [expr {(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / double($dbu)}]
}
note [format "isolation buffers placed %.1f um from their drivers on average, %.1f um at most" \
  [expr {[::tcl::mathop::+ {*}$distances] / max(1, [llength $distances])}] [lindex [lsort -real $distances] end]]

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

# A cell of a new register's cone starts at that register, and every new
# cell then settles between its neighbours, with the registers held: the
# compare's 250 cells, held at their register, had more nets than tracks
# there.
set owners [dict create]
foreach entry $eco_cone_cells {
  if {[lindex $entry 4] ne ""} {
    dict set owners [lindex $entry 0] [lindex $entry 4]
  }
}
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $held_cells $name]} {
    dict set positions $name [dict get $held_cells $name]
    continue
  }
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
    if {[dict exists $register_anchor $name] || [dict exists $held_cells $name]} {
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
  if {[dict exists $held_cells [$inst getName]]} {
    continue
  }
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 || [dict exists $held_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name point} $held_cells {
  [$block findInst $name] setPlacementStatus PLACED
}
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
# The repair sets apart an end that misses by a large share of the period
# and leaves it as it is. The ends of the new and changed registers are
# therefore given a longer limit first (set_max_delay), which the steps
# take back 50 ps at a time, down to the clock's own check.
proc point_ends {} {
  set ends {}
  foreach entry $::eco_new_registers {
    lappend ends [[find_register [lindex $entry 0]] getName]/D
  }
  foreach sink $::eco_cone_sinks {
    lappend ends [[find_register [lindex $sink 0]] getName]/[lindex $sink 1]
  }
  return [get_pins [lsort -unique $ends]]
}

proc repair_in_steps {margin} {
  set ends [point_ends]
  set period [get_property [get_clocks clk] period]
  set worst 0
  foreach end $ends {
    set path [lindex [find_timing_paths -to $end -path_delay max -corner slow] 0]
    if {$path ne "" && [get_property $path slack] < $worst} {
      set worst [get_property $path slack]
    }
  }
  for {set credit [expr {int(ceil(-$worst / 50.0)) * 50 - 50}]} {$credit > 0} {incr credit -50} {
    note [format "repair with %d ps more on the new ends (worst %.1f ps)" $credit $worst]
    set_max_delay [expr {$period + $credit}] -to $ends
    repair_timing -setup -setup_margin $margin -verbose
    unset_path_exceptions -to $ends
  }
  repair_timing -setup -setup_margin $margin -verbose
}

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
# The repair works on placement estimates. The released nets whose pins are
# unchanged take sign-off's parasitics again, and the timer estimates those
# that are new or have new pins: on estimates alone the released paths read
# up to 160 ps worse. A net whose pins changed is left out of the parasitics
# read back, since their network lacks its new pins: read whole, they had
# hidden a 130 um scan wire on the chain output register's bit 12.
proc spef_name {name} {
  return [string map {\\ {}} $name]
}

proc filtered_spef {in out drop} {
  set source [open $in r]
  set sink [open $out w]
  fconfigure $source -buffering full
  fconfigure $sink -buffering full
  set indices [dict create]
  set section header
  set skip 0
  set dropped 0
  while {[gets $source line] >= 0} {
    if {$section eq "header" && [string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {$section eq "map" && [regexp {^\*([0-9]+) (.*)$} $line -> index name]} {
      if {[dict exists $drop [spef_name $name]]} {
        dict set indices "*$index" 1
      }
    } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set section nets
      set skip [expr {[dict exists $indices $index] || [dict exists $drop [spef_name $index]]}]
      incr dropped $skip
    }
    if {!$skip} {
      puts $sink $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $source
  close $sink
  return $dropped
}

set changed_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] ne [net_pins $net]} {
    dict set changed_nets [spef_name $name] 1
  }
}
foreach corner {slow fast} {
  set kept($corner) $::env(ECO_REPORT_DIR)/released_unchanged_$corner.spef
  set dropped [filtered_spef $::env(ECO_SPEF_[string toupper $corner]) $kept($corner) $changed_nets]
  note "$corner parasitics read back: all but $dropped nets whose pins changed ([dict size $changed_nets])"
  if {$dropped != [dict size $changed_nets]} {
    error "eco: $dropped nets were left out of the $corner parasitics, for [dict size $changed_nets] changed nets"
  }
}
estimate_parasitics -placement
read_spef -corner slow $kept(slow)
read_spef -corner fast $kept(fast)
slack_line "placed, estimated"
repair_design -verbose
released_changes "after repair_design"
# The output ports are left out of this repair. Their paths are the
# released cells' alone, which it may not change, and on estimates the
# chain's ports read up to 39 ps short, so that the repair set the compare's
# end apart as far behind them and left it. They are timed again, with the
# rest, on the extracted wires after routing.
set_false_path -to [all_outputs]
repair_in_steps 0
unset_path_exceptions -to [all_outputs]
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
report_checks -path_delay max -corner slow -digits 1 -fields {cap slew fanout} -group_path_count 3
report_checks -path_delay max -corner slow -digits 1 -format end -group_path_count 20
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
  report_checks -path_delay max -format end -digits 1 -corner slow -group_path_count 12
  report_checks -path_delay max -format end -digits 1 -corner slow -group_path_count 5 -to [all_outputs]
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
  # The extracted wires of new nets can break the slew limit that sign-off
  # holds (0.32 ns), which the repair on estimates did not see coming; the
  # repair aims under it by ECO_SLEW_LIMIT (ps).
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  repair_design -verbose
  set_false_path -to [all_outputs]
  repair_in_steps $::env(ECO_SETUP_MARGIN)
  unset_path_exceptions -to [all_outputs]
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

# RELEASED PATHS
# The taps of the chain output register's bits load its port paths, which
# had a few ps to spare, and the router's moves of released wires cost
# some released paths a few ps. Where a path has less than ECO_PORT_MARGIN
# (ps), its released cells take the SLVT cell of the same footprint, in
# place: their pins and wires stay as they are, so nothing is routed again.
set swapped {}
proc swap_late_paths {} {
  global block db start_places swapped
  for {set pass 0} {$pass < 3} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
                 -endpoint_path_count 1 -slack_max $::env(ECO_PORT_MARGIN)]
    if {[llength $paths] == 0} {
      break
    }
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || ![dict exists $start_places [$inst getName]]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
          continue
        }
        set faster [$db findMaster ${base}_ASAP7_75t_SL]
        if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} {
          continue
        }
        $inst swapMaster $faster
        lappend swapped "[$inst getName] $master"
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
}
swap_late_paths
note "released cells on late paths swapped to SLVT in place: [llength $swapped]"

# A released net that the router led round the new wires can break the slew
# limit (a launch lane into the chain output register went from 122 to 154 um
# of wire). Its driver takes the SLVT cell of the same footprint in place.
proc swap_slow_slews {} {
  global block db start_places swapped
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  set drivers {}
  foreach corner {slow fast} {
    with_output_to_variable text {report_check_types -max_slew -violators -corner $corner -digits 1}
    foreach line [split $text \n] {
      if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [get_full_name [$driver instance]]
      }
    }
  }
  set count 0
  foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $start_places $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
      continue
    }
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    $inst swapMaster $faster
    lappend swapped "$name $master"
    incr count
  }
  note "released drivers of nets over [expr {$::env(ECO_SLEW_LIMIT)}] ps of slew swapped to SLVT in place: $count"
  report_check_types -max_slew -violators -digits 1
}
swap_slow_slews

# A released net still over the limit gets a buffer from repair_design, with
# every other released net and every released cell kept, and a round of
# routing of its own.
proc slow_slew_nets {} {
  set nets {}
  foreach corner {slow fast} {
    with_output_to_variable text {report_check_types -max_slew -violators -corner $corner -digits 1}
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
          lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
      }
    }
  }
  return [lsort -unique $nets]
}
set slew_nets [slow_slew_nets]
if {[llength $slew_nets] > 0} {
  note "nets over [expr {$::env(ECO_SLEW_LIMIT)}] ps of slew after the swaps: [llength $slew_nets] ([lrange $slew_nets 0 9])"
  take_snapshot
  remove_fillers
  global_route -start_incremental
  set kept_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] || [string match eco_isolation* [$inst getName]]} {
      lappend kept_cells [$inst getName]
    }
  }
  set kept_nets {}
  foreach name $released_nets {
    if {[lsearch -exact $slew_nets $name] < 0} {
      lappend kept_nets $name
    }
  }
  set_dont_touch [get_cells $kept_cells]
  set_dont_touch [get_nets $kept_nets]
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_design -verbose
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
  unset_dont_touch [get_cells $kept_cells]
  unset_dont_touch [get_nets $kept_nets]
  check_placement -verbose
  route_changes 3
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  swap_late_paths
  note "released cells swapped to SLVT in place: [llength $swapped]"
  slack_line "slews repaired"
  report_check_types -max_slew -violators -digits 1
  report_checks -path_delay max -format end -digits 1 -corner slow -group_path_count 5
}
slack_line "late paths swapped"
report_checks -path_delay max -format end -digits 1 -corner slow -group_path_count 5 -to [all_outputs]
report_checks -path_delay min -format end -digits 1 -corner fast -group_path_count 5 -to [all_outputs]

# SECOND TAPS
# A port path that still misses, and whose register output and inverted
# output are both tapped, loses the tap behind its inverter: a new inverter
# in the freed site takes the other tap's buffered signal to those loads.
set second_taps {}
foreach path [find_timing_paths -path_delay max -corner slow -to [all_outputs] -group_path_count 400 \
                -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $tap_pairs $name] && [lsearch -exact $second_taps $name] < 0} {
      lappend second_taps $name
    }
  }
}
if {[llength $second_taps] > 0} {
  take_snapshot
  remove_fillers
  global_route -start_incremental
  set complements 0
  foreach name $second_taps {
    lassign [dict get $tap_nets $name] buffer_name output_name
    lassign [dict get $tap_nets [dict get $tap_pairs $name]] other_buffer other_output
    set buffer [$block findInst $buffer_name]
    set location [$buffer getLocation]
    set orient [$buffer getOrient]
    set output [$block findNet $output_name]
    [$buffer findITerm Y] disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    set inverter [odb::dbInst_create $block [$db findMaster $::env(ECO_COMPLEMENT_INVERTER)] eco_complement_$complements]
    [$inverter findITerm A] connect [$block findNet $other_output]
    [$inverter findITerm Y] connect $output
    $inverter setOrient $orient
    $inverter setLocation {*}$location
    $inverter setPlacementStatus PLACED
    incr complements
  }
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
  check_placement -verbose
  note "second taps taken off missed port paths, an inverter behind the other tap in each: $complements"
  route_changes 4
  swap_late_paths
  swap_slow_slews
  note "released cells swapped to SLVT in place: [llength $swapped]"
  slack_line "second taps taken off"
  report_checks -path_delay max -format end -digits 1 -corner slow -group_path_count 5 -to [all_outputs]
}
set channel [open $::env(ECO_REPORT_DIR)/swapped_cells.txt w]
puts $channel [join $swapped \n]
close $channel

note "nets rerouted in all: [llength [lsort -unique $rerouted]]"

# Released nets whose wires differ from the start, the router's moves
# included
set changed_wires {}
dict for {name print} $start_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_print $net] ne $print} {
    lappend changed_wires $name
  }
}
set channel [open $::env(ECO_REPORT_DIR)/rerouted_nets.txt w]
puts $channel [join $changed_wires \n]
close $channel
set moved_only 0
foreach name $changed_wires {
  if {[lsearch -exact $rerouted $name] < 0} {
    incr moved_only
  }
}
set added_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $start_wires [$net getName]]} {
    incr added_nets
  }
}
note "released nets whose wires changed: [llength $changed_wires], $moved_only of them only moved by the router;\
  new nets: $added_nets; rerouted in all: [expr {[llength $changed_wires] + $added_nets}]"

# CHANGES
released_changes final
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
