# gatesyn script for every level; run as: gatesyn tools/synth.tcl
# Inputs come from the environment, set by tools/tools.mk.

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# LIBRARIES
# The first Liberty file sets the units and the primary Vt (RVT); macro views come last.
foreach lib [env_list SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [env_list SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [env_list SYNTH_DONT_USE]
set_thread_count $::env(SYNTH_THREADS)

# RULES
# Registers keep their names, polarity and count, so that the rtl and
# equivalence checks can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set rtl_options [list -top $top]
foreach dir [env_list SYNTH_INCLUDE_DIRS] {
  lappend rtl_options -include $dir
}
# Hardened partitions stay instances at the top
foreach box [env_list SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
foreach define [env_list SYNTH_DEFINES] {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}[env_list SYNTH_FILES]
# The constraints source the sign-off helper for their port budgets.
read_sdc -read_dir $::env(SYNTH_SDC_READ_DIR) $::env(SYNTH_SDC)

# Figures of the layout estimate, such as the price of leaky cells
if {[env_list SYNTH_FIGURES] ne ""} {
  set_layout_estimate -figures $::env(SYNTH_FIGURES)
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
