# ROUTED LAYOUT CHECK
# Worst setup and hold slack of the routed layout at one corner, on
# extracted parasitics, in one mode (TIMING_MODE). Exits 1 on a negative one.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] extraction.tcl]
extract_layout $::env(EXTRACT_DIR) $::env(LEFS) $::env(LEVEL_SDC)

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set failed 0
if {$::env(CORNER_NAME) eq "slow"} {
  puts [format "route check: setup at the slow corner, mode %s %.1f ps" $::env(TIMING_MODE) $setup]
  if {$setup < 0} {
    set failed 1
  }
}
puts [format "route check: hold at the %s corner, mode %s %.1f ps" $::env(CORNER_NAME) $::env(TIMING_MODE) $hold]
if {$hold < 0} {
  set failed 1
}
exit $failed
