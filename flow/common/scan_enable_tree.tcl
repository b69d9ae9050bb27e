# SCAN ENABLE TREE
# The functional mode holds scan enable at 0, and repair leaves a constant
# net alone, so after placement nothing sized the scan-enable tree again,
# and routed it reached 0.38 ns at clock gates' test enables. It is
# repaired here with the case analysis lifted, with a slew margin for the
# wires still to come.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
set scan_enable_held [expr {$::env(TIMING_MODE) eq "func"}]
if {$scan_enable_held} {
  unset_case_analysis $scan_enable
}
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN) -cap_margin $::env(SCAN_ENABLE_SLEW_MARGIN)
if {$scan_enable_held} {
  set_case_analysis 0 $scan_enable
}
