# HOLD IN SHIFT MODE
# The flow times the functional mode. A second hold repair reads the shift
# mode's constraints, and then the functional constraints are read again
# for the later steps. Scan enable is left free in this pass: held at 1, it
# stops the clock at every clock gate's test enable in the timer, which
# would leave the gated flops untimed.
#
# Only the paths that exist in shift mode alone are repaired here: into the
# flops' scan inputs and scan enables, and from the scan ports. The
# functional repair has already padded the data pins, clock gate enables,
# RAM pins and bus ports, within their setup slack. Padded here, where the
# 5 ns shift clock leaves them any setup slack, bus ports had lost up to
# 117 ps of functional setup, and a RAM address 130 ps.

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

set flops [get_lib_cells */SDFH*]
set gates [get_lib_cells */ICG*]
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [[$inst getMaster] getName]
  }
}
if {[llength $rams] > 0} {
  set rams [get_lib_cells [lmap name [lsort -unique $rams] {string cat */ $name}]]
}
set_disable_timing -from CLK -to D $flops
set_disable_timing -from CLK -to ENA $gates
if {[llength $rams] > 0} {
  set_disable_timing $rams
}
set bus_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match $::env(SCAN_IN_PORT)* $name] && $name ne $::env(SCAN_ENABLE_PORT)} {
    lappend bus_inputs $port
  }
}
set bus_outputs {}
foreach port [all_outputs] {
  if {![string match $::env(SCAN_OUT_PORT)* [get_full_name $port]]} {
    lappend bus_outputs $port
  }
}
set_false_path -hold -from $bus_inputs
set_false_path -hold -to $bus_outputs

if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -min
repair_timing_helper -hold
report_worst_slack -min

unset_path_exceptions -hold -from $bus_inputs
unset_path_exceptions -hold -to $bus_outputs
unset_disable_timing -from CLK -to D $flops
unset_disable_timing -from CLK -to ENA $gates
if {[llength $rams] > 0} {
  unset_disable_timing $rams
}
read_mode_constraints $functional_mode
