# SETUP REPAIR AFTER PLACEMENT
# The stock flow repairs setup only after the tree. A first repair here, on
# placement parasitics, lets the placed design be judged against the target
# and leaves the repair after the tree less to do.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
