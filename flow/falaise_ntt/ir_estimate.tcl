# STATIC IR ESTIMATE OF THE TOP'S GRID
# Sizes the mesh before any workload exists. Every partition and bank
# draws the power given in TOP_IR_LOAD (master and watts, in pairs), the
# top's own cells what the timer gives them at the default activity, and
# the bumps of TOP_BUMP_X and TOP_BUMP_Y (16 um pads, 50 um apart, VSS rows
# 25 um north of VDD rows) are the sources.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
create_clock -name clk -period 714 [get_ports clk]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' figures, in kohm a micron of minimum width (0.4 ohm a square).
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.0e-1

set block [ord::get_db_block]
set loaded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(TOP_IR_LOAD) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $::env(TOP_IR_LOAD) $master]
    dict incr loaded $master
  }
}
puts "ir_estimate: loads $loaded"

# BUMPS
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pitch 50.0
set pad 16.0
foreach net {VDD VSS} first_y [list $::env(TOP_BUMP_Y) [expr {$::env(TOP_BUMP_Y) + 25.0}]] volts {0.7 0.0} {
  set file $::env(OUT_DIR)/$net.vsrc
  set out [open $file w]
  set count 0
  for {set y $first_y} {$y <= $die_height - $pad / 2} {set y [expr {$y + $pitch}]} {
    for {set x $::env(TOP_BUMP_X)} {$x <= $die_width - $pad / 2} {set x [expr {$x + $pitch}]} {
      puts $out [format "%.3f,%.3f,%.1f,%.2f" $x $y $pad $volts]
      incr count
    }
  }
  close $out
  puts "ir_estimate: $count $net bumps"
  check_power_grid -net $net
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(OUT_DIR)/$net.voltage.csv
}
