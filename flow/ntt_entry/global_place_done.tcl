# PORT REGISTERS BEHIND PORT BUFFERS
# Sourced after global placement, ahead of the common step. The port
# buffers are inserted before global placement, so the common step finds no
# register right at a pin, and global placement had left the return and
# bank read registers up to 90 um from their pins. Here each register that
# an input reaches through buffers alone, or that drives an output through
# buffers and inverters alone, goes beside its pin with those cells, the
# first of them at the pin. Detailed placement then legalizes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set inset [expr {round(0.5 * $dbu)}]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Cells from the pin inward, the register last, or none where the port
# meets logic or more than one load
proc input_chain {bterm} {
  set net [$bterm getNet]
  set cells {}
  while {$net ne "NULL" && [llength $cells] < 4} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
      return {}
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      return [expr {[[$iterm getMTerm] getName] eq "D" ? $cells : {}}]
    }
    if {![is_repeater $inst]} {
      return {}
    }
    set net [signal_net $inst 1]
  }
  return {}
}

proc output_chain {bterm} {
  set net [$bterm getNet]
  set cells {}
  set own_loads 0
  while {$net ne "NULL" && [llength $cells] < 4} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend cells $inst
      return [expr {[[$driver getMTerm] getName] in {Q QN} ? $cells : {}}]
    }
    # A repeater that also feeds logic stays where the logic wants it.
    if {![is_repeater $inst] || [llength [net_loads $net]] != $own_loads} {
      return {}
    }
    lappend cells $inst
    set net [signal_net $inst 0]
    set own_loads 1
  }
  return {}
}

# Pins on the west and east edges get their cells in a row going inward;
# pins on the south and north edges, in a column.
set moved 0
set skipped 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in [list clk $::env(SCAN_ENABLE_PORT)]
      || [string match $::env(SCAN_IN_PORT)* $name] || [string match $::env(SCAN_OUT_PORT)* $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set cells [input_chain $bterm]
  } else {
    set cells [output_chain $bterm]
  }
  if {[llength $cells] == 0} {
    incr skipped
    continue
  }
  set pin [$bterm getBBox]
  set px [$pin xCenter]
  set py [$pin yCenter]
  set gaps [list [expr {$px - [$die xMin]}] [expr {[$die xMax] - $px}] [expr {$py - [$die yMin]}] [expr {[$die yMax] - $py}]]
  set edge [lindex {west east south north} [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]]
  set along 0
  foreach inst $cells {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch $edge {
      west { set x [expr {[$core xMin] + $inset + $along}]; set y [expr {$py - $height / 2}]; incr along $width }
      east { set x [expr {[$core xMax] - $inset - $along - $width}]; set y [expr {$py - $height / 2}]; incr along $width }
      south { set x [expr {$px - $width / 2}]; set y [expr {[$core yMin] + $inset + $along}]; incr along $height }
      north { set x [expr {$px - $width / 2}]; set y [expr {[$core yMax] - $inset - $along - $height}]; incr along $height }
    }
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    $inst setLocation $x $y
  }
  incr moved
}
puts "ports: $moved port registers moved beside their pins with their buffers, $skipped ports meet logic"

# TIE CELLS AT CONSTANT OUTPUTS
# Synthesis drives all 128 constant bits of the bank write words from one
# tie cell, whose net then spans the slice and reached a slew of 2.4 ns at
# the slow corner. Each such port gets a tie cell of its own beside its pin.
# The scan outputs are left to the stitching, which replaces their ties.
set split 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [string match $::env(SCAN_OUT_PORT)* $name]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set tie [odb::dbInst_create $block $master "port_tie_$split"]
  set tied [odb::dbNet_create $block "port_tie_net_$split"]
  $bterm disconnect
  $bterm connect $tied
  [$tie findITerm [[$driver getMTerm] getName]] connect $tied
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin xCenter] - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yCenter] - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  incr split
}
puts "ports: $split constant outputs given tie cells of their own"

source [file join [file dirname [info script]] .. common global_place_done.tcl]
