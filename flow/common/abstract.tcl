# VIEWS OF THE PARTITION
# One corner a session. The clock's source latency is zeroed because the
# timing model already holds the tree's insertion delay.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
# Once the tree is built, the port budgets count from its mean arrival.
set ::clock_tree_built [expr {$::env(STAGE) in {cts grt route final}}]
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(STAGE) in {cts grt route final}} {
  set_propagated_clock [all_clocks]
}
if {$::env(STAGE) in {route final}} {
  source [file join [file dirname [file normalize [info script]]] extraction.tcl]
  extract_layout $::env(OUT_DIR)/extract $::env(LEFS)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER_NAME) \
  $::env(OUT_DIR)/$::env(LEVEL)_$::env(CORNER_NAME).lib
if {$::env(CORNER_NAME) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(LEVEL).lef
}
