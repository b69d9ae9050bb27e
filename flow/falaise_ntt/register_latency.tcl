# REGISTER CLOCK LATENCY OF A PARTITION
# One corner a session, on the partition's routed layout and the open
# extractor's parasitics. Writes the early and late clock arrival of every
# register that the port budgets' mean counts, from the partition's clock
# pin, for the top's flow to find the engine's reference register.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] .. common extraction.tcl]
extract_layout $::env(EXTRACT_DIR) $::env(LEFS)

set_clock_latency -source 0 [all_clocks]
set clock [get_clocks clk]
set head "([get_name $clock] ^) r "
proc clock_arrival {pin} {
  global head
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    puts stderr "register_latency: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return [list $early $late]
}

# The latency counts from the partition's clock pin, as the top adds it to
# its own arrival there. The constraints come without their driving cells
# (top.mk), and the pin takes the slew of about 10 ps at which a leaf
# buffer of the top's tree drives it.
set_input_transition 10 [get_ports clk]
lassign [clock_arrival [get_ports clk]] port_early port_late

# Registers as sign-off's mean takes them: rising-edge flops, without
# macros and clock gates
set out [open $::env(LATENCY_FILE).new w]
set count 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
    continue
  }
  lassign [clock_arrival $pin] early late
  puts $out [list [get_full_name $pin] [format %.3f [expr {$early - $port_early}]] [format %.3f [expr {$late - $port_late}]]]
  incr count
}
close $out
if {$count == 0} {
  puts stderr "register_latency: no register found"
  exit 1
}
file rename -force $::env(LATENCY_FILE).new $::env(LATENCY_FILE)
puts "register_latency: $count registers written to $::env(LATENCY_FILE)"
