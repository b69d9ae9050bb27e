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
  set west_input 0.40
  set bus_input 0.40
  set bus_output 0.40
  set scan_input 0.40
  set scan_output 0.40
  set bank_input 0.40
  set bank_output 0.40
  set twiddle_output 0.40
  set return_input 0.40
  set reset_input 0.40
} else {
  # The twiddle valid feeds the buffer's clock gates and count, so the west inputs keep
  # over half of the period inside the entry.
  set west_input 0.45
  set bus_input 0.78
  set bus_output 0.75
  set scan_input 0.50
  set scan_output 0.50
  # Where the far end leaves margin, the entry takes half of it, for the
  # spread of its own tree under the derates.
  set bank_input 0.66
  set bank_output 0.62
  set twiddle_output 0.734
  set return_input 0.764
  set reset_input 0.50
}

# The minimum delays count the launching register's fastest clock-to-output at the fast
# corner and the shortest wire from it, which hold in every mode. Outputs count the
# shortest wire to the capture register less that register's hold.
set earliest_near 21                    ;# register beside the pin or in the next pair channel
set earliest_west 73                    ;# west station, 222 um away
set earliest_east 124                   ;# stage pair 3 and the east station, 438 um away
set output_near -10
set output_stage_pair 45                ;# stage pair 0, 234 um away
set output_west 42
set output_east 93

# WEST STATION
set west_inputs [get_ports {coef_in_valid coef_in_lanes* coef_in_user coef_in_last twid_in_valid twid_in_data* twid_in_last}]
set_input_delay {*}$budget_clock -max [expr {$west_input * $clock_period}] $west_inputs
set_input_delay {*}$budget_clock -min $earliest_west $west_inputs
set_output_delay {*}$budget_clock -max [expr {$bank_output * $clock_period}] [get_ports {coef_in_ready twid_in_ready}]
set_output_delay {*}$budget_clock -min $output_west [get_ports {coef_in_ready twid_in_ready}]

# CHAIN AND TWIDDLE LAUNCH
set_output_delay {*}$budget_clock -max [expr {$bus_output * $clock_period}] [get_ports chain_out*]
set_output_delay {*}$budget_clock -max [expr {$twiddle_output * $clock_period}] [get_ports twid_out*]
set_output_delay {*}$budget_clock -min $output_stage_pair [get_ports {chain_out* twid_out*}]

# RETURN BUS
set_input_delay {*}$budget_clock -max [expr {$return_input * $clock_period}] [get_ports ret_in*]
set_input_delay {*}$budget_clock -min $earliest_east [get_ports ret_in*]

# BANK PORTS
set bank_outputs [get_ports {bank_enable* bank_write bank_write[*] bank_address* bank_write_data*}]
set_output_delay {*}$budget_clock -max [expr {$bank_output * $clock_period}] $bank_outputs
set_output_delay {*}$budget_clock -min $output_near $bank_outputs
set_input_delay {*}$budget_clock -max [expr {$bank_input * $clock_period}] [get_ports bank_read_data*]
set_input_delay {*}$budget_clock -min $earliest_near [get_ports bank_read_data*]

# HOLD, OUTPUT ROOM AND STATUS
set_output_delay {*}$budget_clock -max [expr {$bank_output * $clock_period}] [get_ports advance_out]
set_output_delay {*}$budget_clock -min $output_near [get_ports advance_out]
set_output_delay {*}$budget_clock -max [expr {$bus_output * $clock_period}] [get_ports status*]
set_output_delay {*}$budget_clock -min $output_east [get_ports status*]
set_input_delay {*}$budget_clock -max [expr {$bus_input * $clock_period}] [get_ports out_room]
set_input_delay {*}$budget_clock -min $earliest_east [get_ports out_room]

# RESET
set_input_delay {*}$budget_clock -max [expr {$reset_input * $clock_period}] [get_ports rst_n]
set_input_delay {*}$budget_clock -min $earliest_near [get_ports rst_n]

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
