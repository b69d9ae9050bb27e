# SCAN CHAINS
# Sourced after global placement. The scan flops are cut into bands of
# equal count across the slice, one chain a band. SDFH has only QN, so
# every flop inverts the shifted value; scan_chains.txt lists the order for
# the shift simulation.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

set chains $::env(SCAN_CHAINS)
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chains - 1) / $chains}]
if {$chain_length > $::env(SCAN_MAX_LENGTH)} {
  utl::error FLW 911 "$flop_count scan flops need chains of $chain_length, over $::env(SCAN_MAX_LENGTH)"
}

set core [$block getCoreArea]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
if {$scan_enable == "NULL" || $gate_master == "NULL" || $port_buffer_master == "NULL"} {
  utl::error FLW 913 "scan enable net or output gate cell not found"
}

# A level whose first scan ports belong to other levels' chains (the top)
# starts at SCAN_FIRST_CHAIN.
set first_chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set first_chain $::env(SCAN_FIRST_CHAIN)
}

set row_pair [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops [lsort -integer -index 2 $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance"

for {set chain 0} {$chain < $chains} {incr chain} {
  # Each chain takes one band across the slice, from south to north. In a
  # slice this narrow, chains in upright stripes ran the full height and
  # back, and so did the jumps between clock groups below.
  set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]

  # Flops behind one clock gate follow each other, the groups from west to
  # east by their mean place, each in rows of two cell heights, so that
  # neighbours in a chain share a branch of the tree. Stitched by place
  # alone, neighbours on different branches were clocked up to 50 ps
  # apart, and about 1,500 scan inputs of the entry needed hold buffers.
  set groups [dict create]
  foreach flop $band {
    lassign $flop inst x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $flop
  }
  set group_order {}
  dict for {clock members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend group_order [list $clock [expr {$sum / [llength $members]}]]
  }
  set ordered {}
  foreach group [lsort -integer -index 1 $group_order] {
    set keyed {}
    foreach flop [dict get $groups [lindex $group 0]] {
      lassign $flop inst x y
      set row [expr {$y / $row_pair}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    lappend ordered {*}[lsort -integer -index 1 $keyed]
  }

  set port_index [expr {$chain + $first_chain}]
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$port_index\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$port_index\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    utl::error FLW 912 "scan ports of chain $chain not found"
  }

  # START NEAR THE PIN
  # At the top a chain crosses the die, and the functional mode still times
  # the scan input to the first flop against the port's budget, so there a
  # chain starts at its flop nearest the pin and wraps round to the rest.
  if {[info exists ::env(SCAN_START_AT_PIN)] && $::env(SCAN_START_AT_PIN)} {
    set pin [$scan_in getBBox]
    set nearest 0
    set nearest_distance -1
    set index 0
    foreach entry $ordered {
      set box [[lindex $entry 0] getBBox]
      set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set ordered [concat [lrange $ordered $nearest end] [lrange $ordered 0 [expr {$nearest - 1}]]]
  }

  set previous [$scan_in getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_${chain}"]
    $scan_in connect $previous
  }
  set position 0
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
      [$inst findITerm QN] connect $previous
    }
    puts $report "$chain $position [$inst getName]"
    incr position
  }

  # SCAN OUTPUT GATE
  # The port is 0 in the functional mode, as the RTL ties it, so the last
  # flop reaches it through an AND with scan enable, placed at the pin.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  # A port buffer follows the gate, as at every other output port.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $buffered
  $scan_out connect $buffered
  set pin [$scan_out getBBox]
  foreach {inst master} [list $gate $gate_master $buffer $port_buffer_master] {
    set x [expr {max([$core xMin], min([$pin xCenter], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yCenter], [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {$tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  } elseif {$tie_net != "NULL"} {
    # Synthesis may share the port's tie with constant register inputs. That net keeps
    # its loads but loses the port's name, which a netlist would otherwise read as a
    # second driver of the port.
    $tie_net rename "scan_out_tie_$chain"
  }
  puts "scan: chain $chain has $position flops"
}
close $report
