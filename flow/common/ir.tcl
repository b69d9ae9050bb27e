# STATIC IR DROP OF THE PARTITION'S GRID
# Typical corner and functional mode, with the timer's default activity at
# the constraints' clock and every RAM at the power that the IR limits
# assume. The supplies are fed over the M6 straps, which are the
# partition's supply pins.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
# Once the tree is built, the port budgets count from its mean arrival.
set ::clock_tree_built [expr {$::env(STAGE) in {cts grt route final}}]
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(STAGE) in {cts grt route final}} {
  set_propagated_clock [all_clocks]
}
if {$::env(STAGE) in {route final}} {
  source [file join [file dirname [file normalize [info script]]] extraction.tcl]
  extract_layout $::env(OUT_DIR)/extract $::env(LEFS)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(IR_MACRO_WATTS)
    incr macros
  }
}
puts "ir: $macros macros at $::env(IR_MACRO_WATTS) W"
report_power

foreach net {VDD VSS} volts [list $::env(IR_SUPPLY_VOLTS) 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -source_type FULL \
    -voltage_file $::env(OUT_DIR)/${net}_voltage.csv -error_file $::env(OUT_DIR)/${net}_grid.rpt
}
