# HOLD IN SHIFT MODE
# Read again on global-route parasitics; the new buffers are legalized and
# routed incrementally.
global_route -start_incremental
if {[info exists ::env(PORT_CLOCKS_TCL)]} {
  source $::env(PORT_CLOCKS_TCL)
}
source [file join [file dirname [info script]] shift_hold.tcl]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
