# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which the
# constraints can give only once the tree is built, so they are read again
# here before repair. The stock repair after the tree is skipped for this.

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
