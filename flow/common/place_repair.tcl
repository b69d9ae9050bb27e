# SETUP REPAIR AFTER PLACEMENT
# The stock flow repairs setup only after the tree. A first repair here, on
# placement parasitics, lets the placed design be judged against the target
# and leaves the repair after the tree less to do.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Scan enable is held at 0 in the functional mode, and repair leaves a
# constant net unbuffered. Its tree to every scan flop, clock gate and RAM
# enable is built here with the case analysis lifted.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
repair_design_helper
set_case_analysis 0 $scan_enable
estimate_parasitics -placement

repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
