# BANK CLOCKS
# The banks' clock pins left the clock net before the tree was built
# (pre_cts.tcl). Each bank now gets a clock buffer of its own beside its
# clock pin, fed from the clock net of the gate that clocks the registers
# in front of the bank's address pins. Bank and registers then share the
# tree down to that gate, so that on-chip variation is taken off most of
# the path, and the bank clocks a gate and a leaf earlier than the
# registers, which its inputs and its read path both afford. Hung on the
# nearest leaf of the free-running tree, a bank was clocked up to 66 ps
# after its registers on a branch that parted at the root, and hold repair
# padded every address and data pin with up to 15 buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set common [file join [file dirname [info script]] .. common]

# The register behind a net, through buffers and inverters
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The clock net at the input of the gate above a register's clock pin
proc gate_clock_net {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [[$inst findITerm CLK] getNet]
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set count 0
foreach pin $::ram_clock_pins {
  lassign $pin inst_name mterm_name
  set inst [$block findInst $inst_name]
  set feed NULL
  foreach iterm [$inst getITerms] {
    if {[string match addr_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set register [driving_register [$iterm getNet]]
      if {$register ne "NULL"} {
        set feed [gate_clock_net $register]
      }
      if {$feed ne "NULL"} {
        break
      }
    }
  }
  if {$feed eq "NULL"} {
    utl::error FLW 952 "no clock gate found in front of the address pins of $inst_name"
  }
  set pin_box [[$inst findITerm $mterm_name] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "ram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "ram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$inst findITerm $mterm_name] connect $net
  $buffer setLocation [expr {[$pin_box xCenter] - 4 * $dbu}] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  puts "clock: $inst_name from [$feed getName], the clock of its registers' gate"
  incr count
}

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# TIMING AFTER THE TREE
# As in the partitions' flow: the port budgets are read again from the
# built tree, then setup and hold are repaired.
estimate_parasitics -placement
source $common/port_hold.tcl
repair_timing_helper
source $common/shift_hold.tcl

# SCAN ENABLE TREE
# The functional mode holds scan_en at 0, and repair leaves a constant net
# alone, so the routed scan-enable net reached 0.44 ns at the banks' clock
# gates. It is repaired with the case analysis lifted, with a margin for the
# wires still to come.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
