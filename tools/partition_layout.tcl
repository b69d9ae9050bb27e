# LAYOUT HOOKS OF THE PARTITIONS
# Commands of the router's own that the partitions' layout scripts call by
# these names. Another router needs its own versions.

# Repair settings of the timing ECO on the routed layout. By default setup
# repair stops where a step costs more area than its slack is priced at,
# which left the stage pair 50 ps short with a third of its core free, so
# slack is priced up here, and the repair runs more rounds.
proc eco_repair_settings {} {
  set_opt_config -area_per_period 20 -effort high
}
