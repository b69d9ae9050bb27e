set timing_mode flow
if {[info exists ::env(TIMING_MODE)]} {
  set timing_mode $::env(TIMING_MODE)
}

# A session after the tree that reads these constraints again, without clock_tree_built,
# finds clk propagated. That counts as a built tree, or the ports would go back on the
# ideal virtual clock.
if {![info exists ::clock_tree_built] && [llength [get_clocks -quiet clk]]} {
  if {[get_property [get_clocks clk] is_propagated]} {
    set ::clock_tree_built 1
  }
}

# CLOCK
set clock_period [dict get {flow 714 func 714 shift 5000} $timing_mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
if {$timing_mode eq "func"} {
  # Scan is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # Each partition gates its scan outputs with scan_en, so they are 0 in this mode. Their
  # views are written with scan_en free, to hold the shift mode's arcs, and cannot carry
  # the constant out. scripts/scan_out_zero.sh proves it on each partition's netlist.
  set_case_analysis 0 [get_pins {u_stage_pair*/scan_out[*] u_entry/scan_out[*]}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The scratchpad banks have only a typical view, so their delays and setup times take twice the derate.
set bank_cells [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_delay 0.90 $bank_cells
set_timing_derate -late -cell_delay 1.10 $bank_cells
set_timing_derate -late -cell_check 1.10 $bank_cells

# PORT BUDGETS
# Before the tree is built the budgets go on a virtual clock of the same period, because
# synthesis counts port delays on the real clock from its source and would charge the
# whole tree to the ports.
source /opt/signoff/sdc.tcl
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  # A flow reads this file again after the tree. The virtual clock of the first reading
  # goes, and its port delays with it.
  if {[llength [get_clocks -quiet clk_ports]]} {
    delete_clock [get_clocks clk_ports]
  }
  set budget_clock [at_mean_arrival clk]
} else {
  create_clock -name clk_ports -period $clock_period
  set_clock_uncertainty -setup 20 [get_clocks clk_ports]
  set_clock_uncertainty -hold 8 [get_clocks clk_ports]
  set budget_clock [list -clock clk_ports]
}

if {$timing_mode eq "shift"} {
  # scan_en is timed here with the other inputs, to every scan enable, clock gate test enable
  # and RAM enable.
  set_input_delay {*}$budget_clock -max 1000 [all_inputs -no_clocks]
  set_input_delay {*}$budget_clock -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$budget_clock -max 1000 [all_outputs]
  set_output_delay {*}$budget_clock -min 0 [all_outputs]
} else {
  # ENGINE REFERENCE
  # Flat, the budgets count from the mean over every register of the engine, which can
  # lie apart from the top's own mean. The top's flow (ENGINE_REFERENCE_TCL) moves the
  # inputs' budgets by the later reference for setup and the earlier one for hold, so that
  # it meets both. Sign-off sets no such variable and reads the budgets as specified.
  set reference_late 0.0
  set reference_early 0.0
  if {[info exists ::env(ENGINE_REFERENCE_TCL)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    source $::env(ENGINE_REFERENCE_TCL)
    lassign [engine_reference_shift clk] reference_late reference_early
  }
  set input_min [expr {-$reference_early}]

  # COEFFICIENTS IN
  set coefficients_in [get_ports {s_coef_tdata* s_coef_tvalid s_coef_tlast s_coef_tuser}]
  set_input_delay {*}$budget_clock -max [expr {320 + $reference_late}] $coefficients_in
  set_input_delay {*}$budget_clock -min $input_min $coefficients_in
  set_output_delay {*}$budget_clock -max 250 [get_ports s_coef_tready]
  set_output_delay {*}$budget_clock -min 0 [get_ports s_coef_tready]

  # TWIDDLES IN
  set twiddles_in [get_ports {s_twid_tdata* s_twid_tvalid s_twid_tlast}]
  set_input_delay {*}$budget_clock -max [expr {390 + $reference_late}] $twiddles_in
  set_input_delay {*}$budget_clock -min $input_min $twiddles_in
  set_output_delay {*}$budget_clock -max 250 [get_ports s_twid_tready]
  set_output_delay {*}$budget_clock -min 0 [get_ports s_twid_tready]

  # COEFFICIENTS OUT
  set coefficients_out [get_ports {m_coef_tdata* m_coef_tvalid m_coef_tlast m_coef_tuser*}]
  set_output_delay {*}$budget_clock -max 250 $coefficients_out
  set_output_delay {*}$budget_clock -min 0 $coefficients_out
  set_input_delay {*}$budget_clock -max [expr {320 + $reference_late}] [get_ports m_coef_tready]
  set_input_delay {*}$budget_clock -min $input_min [get_ports m_coef_tready]

  # RESET
  set_input_delay {*}$budget_clock -max [expr {320 + $reference_late}] [get_ports rst_n]
  set_input_delay {*}$budget_clock -min $input_min [get_ports rst_n]

  # SCAN
  set_input_delay {*}$budget_clock -max [expr {320 + $reference_late}] [get_ports scan_in*]
  set_input_delay {*}$budget_clock -min $input_min [get_ports scan_in*]
  set_output_delay {*}$budget_clock -max 250 [get_ports scan_out*]
  set_output_delay {*}$budget_clock -min 0 [get_ports scan_out*]

  # The functional mode holds scan_en at 0. The flow, which stands for both modes, lets it
  # arrive at the edge, so that repair does not build its tree for 714 ps.
  if {$timing_mode eq "flow"} {
    set_input_delay {*}$budget_clock -max 0 [get_ports scan_en]
  } else {
    set_input_delay {*}$budget_clock -max 320 [get_ports scan_en]
  }
  set_input_delay {*}$budget_clock -min 0 [get_ports scan_en]
}
