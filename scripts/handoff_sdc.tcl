# CONSTRAINTS OF ONE MODE AT ONE CORNER
# Writes the level's constraints as the timer holds them after the tree,
# for the mode in TIMING_MODE, so that the file needs none of the scripts
# that the committed SDC sources.

# It runs in the timer that sign-off runs, on the final DEF and the
# parasitics that sign-off extracted, so that the port budgets count from the
# same register as in sign-off: the router's timer, reading the same layout,
# took another register as the one nearest the mean clock arrival, and the
# top's slack from the set read 2 ps above sign-off's.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# The port budgets count from the mean clock arrival, which needs the
# propagated tree, so the constraints are read a second time once the
# first reading has made the clock.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(SDC_OUT)
if {![file exists $::env(SDC_OUT)] || [file size $::env(SDC_OUT)] == 0} {
  puts stderr "handoff_sdc: nothing written to $::env(SDC_OUT)"
  exit 1
}
