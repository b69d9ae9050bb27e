# CONSTRAINTS OF ONE MODE
# Writes the level's constraints as the timer holds them after the tree,
# for the mode in TIMING_MODE, so that the file needs none of the scripts
# that the committed SDC sources.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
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
