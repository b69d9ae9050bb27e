# HOLD IN SHIFT MODE
# The flow times the functional mode. A second hold repair reads the shift
# mode's constraints, with the scan ports' own budgets at the shift clock,
# and then the functional constraints are read again for the later steps.
# Scan enable is left free in this pass: held at 1, it stops the clock at
# every clock gate's test enable in the timer, which would leave the gated
# flops untimed.

# The constraints set variables of their own, so they are read in a scope
# apart from this script's.
proc read_mode_constraints {mode} {
  set ::env(TIMING_MODE) $mode
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

set functional_mode $::env(TIMING_MODE)
read_mode_constraints shift
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -min

repair_timing_helper -hold
report_worst_slack -min

read_mode_constraints $functional_mode
