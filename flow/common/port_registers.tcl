# PORT REGISTERS
# Sourced after global placement. A register that a bus port feeds or that
# drives a bus port alone is moved to the edge beside its pin. The port
# budgets leave these paths about 100 ps, while global placement puts such
# a register near the middle of its fan-out, up to 110 um from the pin.
# Detailed placement then legalizes the registers in place.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(0.5 * $dbu)}]

proc port_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    return NULL
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      return NULL
    }
    set iterm [lindex $iterms 0]
    set pins {D}
  } else {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL" || [llength [$net getITerms]] != 1} {
      return NULL
    }
    set pins {Q QN}
  }
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ni $pins} {
    return NULL
  }
  return $inst
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in [list clk $::env(SCAN_ENABLE_PORT)]
      || [string match $::env(SCAN_IN_PORT)* $name] || [string match $::env(SCAN_OUT_PORT)* $name]} {
    continue
  }
  set inst [port_register $bterm]
  if {$inst eq "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {[$pin xCenter] - [$master getWidth] / 2}]
  set y [expr {[$pin yCenter] - [$master getHeight] / 2}]
  set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset - [$master getWidth]))}]
  set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset - [$master getHeight]))}]
  $inst setLocation $x $y
  incr moved
}
puts "ports: $moved port registers moved beside their pins"
