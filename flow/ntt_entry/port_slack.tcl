# PORT SLACK OF ONE CORNER
# Run by the routed-layout ECO in a session of its own, as sign-off times
# each corner, so that the port delays count from that corner's own
# reference register. Writes the worst setup and hold slack of every port.

foreach lef $::env(PORT_SLACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(PORT_SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(PORT_SLACK_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] .. common extraction.tcl]
extract_layout [file dirname $::env(PORT_SLACK_FILE)]/port_slack_extract $::env(PORT_SLACK_LEFS) $::env(LEVEL_SDC)

proc worst_slack {port kind} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $kind]
  } else {
    set paths [find_timing_paths -to $port -path_delay $kind]
  }
  if {[llength $paths] == 0} {
    return NA
  }
  return [get_property [lindex $paths 0] slack]
}

set out [open $::env(PORT_SLACK_FILE) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $out [list [get_full_name $port] [worst_slack $port max] [worst_slack $port min]]
}
close $out
