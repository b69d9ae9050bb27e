# PORT REGISTER CLOCKS
# Sourced after global routing, whose parasitics give the clock arrivals
# within a few ps of extraction; placement's put them 10 ps off. The port
# budgets count from the mean clock arrival, so an input register clocked
# early loses that much of its setup budget. The tree builder balances a
# clock gate's branch only coarsely: the twiddle input registers of the
# stage pair, all behind one gate whose branch spans the west edge, came
# 13 to 24 ps ahead of the mean. Each gate whose input registers are early
# on average gets clock buffers after its output, one at a time, until
# they are no longer early by more than PORT_CLOCK_TOLERANCE.

set block [ord::get_db_block]
set buffer_cell [get_lib_cells */$::env(PORT_CLOCK_BUFFER)]
set tolerance $::env(PORT_CLOCK_TOLERANCE)
set scene [lindex [sta::scenes] 0]
set scene_name [$scene name]

proc clock_arrival {pin scene_name} {
  with_output_to_variable text {report_arrival -scene $scene_name -digits 6 $pin}
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    utl::error FLW 961 "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# The clock gate behind a register, through clock buffers only
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return $source
    }
    if {![string match BUF* [[$source getMaster] getName]]} {
      return NULL
    }
    set net [[$source findITerm A] getNet]
  }
}

proc gate_mean {registers scene_name} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [clock_arrival [get_pins [$inst getName]/CLK] $scene_name]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# The mean arrival as the port budgets take it
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
estimate_parasitics -global_routing
set mean [mean_clock_arrival clk $scene_name]

# Input registers by their clock gate
set gates [dict create]
set skipped [list clk $::env(SCAN_ENABLE_PORT)]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in $skipped || [string match $::env(SCAN_IN_PORT)* $name]} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set gate [register_gate $inst]
    if {$gate ne "NULL"} {
      dict set gates [$gate getName] [$inst getName] $inst
    }
  }
}

set count 0
dict for {gate_name registers} $gates {
  set registers [dict values $registers]
  set gate [$block findInst $gate_name]
  set box [$gate getBBox]
  set location [list [expr {[$box xCenter] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$box yCenter] / double([$block getDbUnitsPerMicron])}]]
  set early [expr {$mean - [gate_mean $registers $scene_name]}]
  set added 0
  while {$early > $tolerance && $added < 4} {
    set buffer_name port_clock_${count}
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] -location $location \
      -buffer_name $buffer_name -net_name port_clock_net_${count}
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
      }
    }
    estimate_parasitics -global_routing
    set early [expr {$mean - [gate_mean $registers $scene_name]}]
    incr added
    incr count
  }
  puts [format "clock: %d input registers behind %s, %.1f ps from the mean after %d buffers" \
    [llength $registers] $gate_name [expr {-$early}] $added]
}
