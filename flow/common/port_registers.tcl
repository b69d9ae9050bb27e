# PORT REGISTERS
# Sourced after global placement. A register that a bus port feeds or that
# drives a bus port alone is moved to the edge beside its pin, with the
# buffers and inverters between them, up to PORT_REGISTER_REACH of these
# (default 0). The port budgets leave these paths about 100 ps, while
# global placement puts such a register near the middle of its fan-out, up
# to 110 um from the pin. Detailed placement then legalizes the cells in
# place.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(0.5 * $dbu)}]
set ::port_register_reach 0
if {[info exists ::env(PORT_REGISTER_REACH)]} {
  set ::port_register_reach $::env(PORT_REGISTER_REACH)
}

# The register behind an input port or ahead of an output port, with the
# buffers and inverters between them. Each net on the way joins just the
# two cells, but a register's output may also feed scan inputs.
proc port_cells {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return {}
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set iterm [lindex [$net getITerms] 0]
  set cells {}
  while {1} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      set pins [expr {$input ? {D} : {Q QN}}]
      if {[[$iterm getMTerm] getName] ni $pins} {
        return {}
      }
      return [linsert $cells 0 $inst]
    }
    if {![regexp {^(BUF|INV)} [$master getName]] || [llength $cells] >= $::port_register_reach} {
      return {}
    }
    lappend cells $inst
    set far [expr {$input ? [$inst findITerm Y] : [$inst findITerm A]}]
    set net [$far getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $far && !($input == 0 && [[$other getMTerm] getName] eq "SI")} {
        lappend others $other
      }
    }
    if {[llength $others] != 1 || [llength [$net getBTerms]] != 0} {
      return {}
    }
    set iterm [lindex $others 0]
  }
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in [list clk $::env(SCAN_ENABLE_PORT)]
      || [string match $::env(SCAN_IN_PORT)* $name] || [string match $::env(SCAN_OUT_PORT)* $name]} {
    continue
  }
  set cells [port_cells $bterm]
  if {[llength $cells] == 0} {
    continue
  }
  set pin [$bterm getBBox]
  foreach inst $cells {
    set master [$inst getMaster]
    set x [expr {[$pin xCenter] - [$master getWidth] / 2}]
    set y [expr {[$pin yCenter] - [$master getHeight] / 2}]
    set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset - [$master getWidth]))}]
    set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset - [$master getHeight]))}]
    $inst setLocation $x $y
  }
  incr moved
}
puts "ports: $moved port registers moved beside their pins"
