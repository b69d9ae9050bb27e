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
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view, so their delays and setup times take twice the derate.
set register_file_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $register_file_cells
set_timing_derate -late -cell_delay 1.10 $register_file_cells
set_timing_derate -late -cell_check 1.10 $register_file_cells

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

# Budgets by mode, as fractions of the period
if {$timing_mode eq "shift"} {
  set bus_input 0.40
  set bus_output 0.40
  set chain_input 0.40
  set control_input 0.40
  set scan_input 0.40
  set scan_output 0.40
} else {
  set bus_input 0.78
  set bus_output 0.75
  set chain_input 0.60                  ;# chain from the entry or the previous pair
  set control_input 0.50                ;# advance and reset from the top's regional registers
  set scan_input 0.50
  set scan_output 0.50
}

# The minimum delays count the launching register's fastest clock-to-output at the fast
# corner and the shortest wire from it, which hold in every mode.
set earliest_near 21                    ;# register beside the pin or across a channel
set earliest_from_entry 76              ;# entry launch, 234 um from stage pair 0
set earliest_output -10                 ;# capture register's hold beyond the pin

# CHAIN BUS
set_input_delay {*}$budget_clock -max [expr {$chain_input * $clock_period}] [get_ports chain_in*]
set_input_delay {*}$budget_clock -min $earliest_near [get_ports chain_in*]
set_output_delay {*}$budget_clock -max [expr {$bus_output * $clock_period}] [get_ports chain_out*]
set_output_delay {*}$budget_clock -min $earliest_output [get_ports chain_out*]

# TWIDDLE BUS
set_input_delay {*}$budget_clock -max [expr {$bus_input * $clock_period}] [get_ports twid_in*]
set_input_delay {*}$budget_clock -min $earliest_from_entry [get_ports twid_in*]

# HOLD AND RESET
set_input_delay {*}$budget_clock -max [expr {$control_input * $clock_period}] [get_ports {advance rst_n}]
set_input_delay {*}$budget_clock -min $earliest_near [get_ports {advance rst_n}]

# POSITION STRAP
# The strap is tied at the top and never changes. It takes one delay of a quarter of the
# period for both checks, which leaves room for its fan-out across the slice and for hold
# alike, and needs no exception.
set_input_delay {*}$budget_clock -max [expr {0.25 * $clock_period}] [get_ports position*]
set_input_delay {*}$budget_clock -min [expr {0.25 * $clock_period}] [get_ports position*]

# SCAN
# Scan ports meet the top's own pins, whose minimum delay is 0.
set_input_delay {*}$budget_clock -max [expr {$scan_input * $clock_period}] [get_ports scan_in*]
set_input_delay {*}$budget_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$budget_clock -max [expr {$scan_output * $clock_period}] [get_ports scan_out*]
set_output_delay {*}$budget_clock -min 0 [get_ports scan_out*]

# The functional mode holds scan_en at 0, and the shift mode times it from this budget to
# every scan enable, clock gate test enable and RAM enable. The flow, which stands for both
# modes, lets it arrive at the edge, so that repair does not build its tree for 714 ps.
if {$timing_mode eq "flow"} {
  set_input_delay {*}$budget_clock -max 0 [get_ports scan_en]
} else {
  set_input_delay {*}$budget_clock -max [expr {$scan_input * $clock_period}] [get_ports scan_en]
}
set_input_delay {*}$budget_clock -min 0 [get_ports scan_en]
