# STAGE REPORT
# Reads a saved stage at one corner in one mode with the level's
# constraints and prints timing. At the slow corner in the functional mode
# it also prints area, cell counts and the global-route overflow, and
# writes the stage as DEF and Verilog for the picture and the Vt count.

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
  extract_layout $::env(OUT_DIR)/extract_$::env(STAGE) $::env(LEFS) $::env(LEVEL_SDC)
} elseif {$::env(STAGE) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# TIMING
puts "\n== timing at the $::env(CORNER_NAME) corner, mode $::env(TIMING_MODE) ($::env(STAGE))"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
if {$::env(CORNER_NAME) ne "slow" || $::env(TIMING_MODE) ne "func"} {
  exit
}

# AREA AND CELLS
puts "\n== area and cells"
report_design_area
set block [ord::get_db_block]
set counts [dict create standard 0 physical 0 macro 0 flop 0 clock_gate 0 buffer 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
  } else {
    dict incr counts standard
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      dict incr counts flop
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gate
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffer
    }
  }
}
dict for {kind count} $counts {
  puts [format "cells %-12s %d" $kind $count]
}

write_def $::env(OUT_DIR)/$::env(STAGE).def
write_verilog $::env(OUT_DIR)/$::env(STAGE).v

# CONGESTION
if {$::env(STAGE) in {floorplan place cts}} {
  puts "\n== global route for congestion"
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -verbose -allow_congestion -congestion_report_file $::env(OUT_DIR)/$::env(STAGE)_congestion.rpt
}
