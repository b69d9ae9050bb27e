# TIMING ECO ON THE ROUTED LAYOUT
# Reads the router's database, repairs setup and then hold on parasitics
# extracted from the routed wires, and reroutes only what the repair
# changed. Nets whose pins changed or whose cells moved lose their wires
# first, because the router keeps any wire that it finds.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_router.odb 5_route.sdc

set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(LATE_DONT_USE)]} {
  set_dont_use $::env(LATE_DONT_USE)
}
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [file normalize [info script]]] extraction.tcl]
proc extracted_slack {label} {
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF)]
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    set lefs [concat $lefs $::env(ADDITIONAL_LEFS)]
  }
  extract_layout $::env(RESULTS_DIR)/eco_extract_$label $lefs $::env(LEVEL_SDC)
  puts [format "eco %s: setup %.1f ps, hold %.1f ps" $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# STATE BEFORE THE REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set before [$net getName] [lsort $pins]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
extracted_slack before

# PORT BUFFERS
# Repair may rebuild a cone of logic up to a port, which then meets logic
# with no buffer or inverter between. Each such port gets a buffer at its
# pin again (ECO_PORT_BUFFER).
remove_fillers
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![info exists ::env(ECO_PORT_BUFFER)] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  insert_buffer -buffer_cell [get_lib_cells */$::env(ECO_PORT_BUFFER)] -net [get_nets [$net getName]] \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_buffer
  puts "eco: port [$bterm getName] buffered again"
}

# REPAIR
source $::env(PARTITION_LAYOUT_HOOKS)
eco_repair_settings
set eco_setup_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_timing_helper -setup -setup_margin $eco_setup_margin

# WORST PATHS ON SLVT
# Repair after placement keeps off SLVT (LATE_DONT_USE), because repair for
# total slack took it by the thousand. Here only the ends that still miss
# the ECO's setup margin may take it, by sizing and Vt alone; with every
# move allowed this pass added 782 buffers and resized 5,289 cells for 3 ps.
if {[info exists ::env(LATE_DONT_USE)]} {
  unset_dont_use $::env(LATE_DONT_USE)
  repair_timing -setup -setup_margin $eco_setup_margin -sequence size,vt_swap -skip_buffer_removal -verbose
  set_dont_use $::env(LATE_DONT_USE)
}

if {[info exists ::env(SCAN_ENABLE_TREE_TCL)]} {
  source $::env(SCAN_ENABLE_TREE_TCL)
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# NETS TO REROUTE
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend moved $inst
  }
}
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $moved] cells new, moved or resized, [dict size $touched] nets rerouted"
global_route -end_incremental

# DETAILED ROUTE OF THE CHANGED NETS
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extracted_slack after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
