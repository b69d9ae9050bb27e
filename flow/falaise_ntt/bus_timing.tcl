# SLACK PER BUS SEGMENT
# Setup at the slow corner on a saved stage of the top, with the partitions
# as their Liberty views. Each segment of the bus plan is named by the
# partition pins that its paths pass; a segment whose partition has no
# timing view yet reports no path.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(STAGE) in {cts grt route}} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}
if {$::env(STAGE) in {grt route}} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set segments {
  "west stations to entry"  {-through u_entry/coef_in_* -through u_entry/twid_in_*}
  "entry to banks"          {-through u_entry/bank_enable* -through u_entry/bank_write* -through u_entry/bank_address* -through u_entry/bank_write_data*}
  "banks to entry"          {-through u_entry/bank_read_data*}
  "entry to S0"             {-through u_entry/chain_out*}
  "twiddle to S0"           {-through u_stage_pair0/twid_in*}
  "twiddle to S1"           {-through u_stage_pair1/twid_in*}
  "twiddle to S2"           {-through u_stage_pair2/twid_in*}
  "twiddle to S3"           {-through u_stage_pair3/twid_in*}
  "S0 to S1"                {-through u_stage_pair1/chain_in*}
  "S1 to S2"                {-through u_stage_pair2/chain_in*}
  "S2 to S3"                {-through u_stage_pair3/chain_in*}
  "S3 return to entry"      {-through u_entry/ret_in*}
  "S3 to east station"      {-from u_stage_pair3/clk -to east_*}
  "advance to partitions"   {-through u_stage_pair*/advance}
}

set summary [open $::env(OUT_DIR)/bus_timing.txt w]
set paths_file $::env(OUT_DIR)/bus_paths.txt
file delete $paths_file
puts $summary [format "%-24s %10s  %s" segment "slack (ps)" "worst path"]

# Pins of one flag are alternatives, so that every -through pattern of a
# segment goes into a single -through.
foreach {name options} $segments {
  set pins [dict create]
  foreach {flag pattern} $options {
    if {$flag eq "-to"} {
      dict lappend pins $flag {*}[get_cells -quiet $pattern]
    } else {
      dict lappend pins $flag {*}[get_pins -quiet $pattern]
    }
  }
  set arguments {}
  dict for {flag objects} $pins {
    if {![llength $objects]} {
      set arguments {}
      break
    }
    lappend arguments $flag $objects
  }
  if {![llength $arguments]} {
    puts $summary [format "%-24s %10s  no such pins" $name -]
    continue
  }
  set path [lindex [find_timing_paths {*}$arguments -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts $summary [format "%-24s %10s  no timed path" $name -]
    continue
  }
  set slack [get_property $path slack]
  puts $summary [format "%-24s %10.1f  %s -> %s" $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set out [open $paths_file a]
  puts $out "==== $name"
  close $out
  report_checks {*}$arguments -path_delay max -fields {capacitance slew fanout} -digits 1 >> $paths_file
}
close $summary

set report [open $::env(OUT_DIR)/bus_timing.txt]
puts [read $report]
close $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew fanout} -digits 1 \
  > $::env(OUT_DIR)/worst_paths.txt
