# The router's own repair settings come first.
source [file join [file dirname [info script]] .. .. tools partition_layout.tcl]

# PORT SLACK AS SIGN-OFF READS IT
# The ECO times both corners in one session, with one reference register
# for the port delays, while sign-off times each corner alone against the
# register nearest that corner's own mean arrival. The two share different
# lengths of clock path with the port registers: the fast corner's hold at
# bank_write_data[92] read +21.4 ps in the ECO and -3.5 ps alone, and
# twiddle outputs that met hold alone by 20 ps were padded. Each port's
# slack is therefore read once in a session a corner, and its difference
# to the ECO's own reading is added to every reading below. It follows the
# reference and the clock tree, which the ECO leaves as they are.

proc read_corner_slacks {corner} {
  set file $::env(RESULTS_DIR)/port_slack_$corner.txt
  exec env PORT_SLACK_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
    PORT_SLACK_LIBS=$::env([string toupper $corner]_LIB_FILES) \
    PORT_SLACK_DB=$::env(RESULTS_DIR)/5_route_router.odb PORT_SLACK_FILE=$file \
    $::env(OPENROAD_EXE) -no_init -exit -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}] $::env(PORT_SLACK_TCL) \
    > $::env(LOG_DIR)/5_4_port_slack_$corner.log 2>@1
  set slacks [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  return $slacks
}

proc port_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Repeaters between the pin and its register, from the pin inward, where
# each drives the next alone
proc port_repeaters {bterm} {
  set net [$bterm getNet]
  set cells {}
  while {$net ne "NULL" && [llength $cells] < 12} {
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [port_loads $net]
      if {[llength $loads] != 1} {
        return $cells
      }
      set inst [[lindex $loads 0] getInst]
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [port_loads $net]] != ([llength $cells] > 0)} {
        return $cells
      }
      set inst [$driver getInst]
    }
    if {![port_is_repeater $inst]} {
      return $cells
    }
    lappend cells $inst
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] == ([$bterm getIoType] eq "INPUT")} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

# {slack {pin arrival ...}} of the worst path through the port
proc port_path {port corner kind} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -corner $corner -path_delay $kind]
  } else {
    set paths [find_timing_paths -to $port -corner $corner -path_delay $kind]
  }
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set arrivals {}
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return [list [get_property $path slack] $arrivals]
}

proc cell_delay {arrivals name} {
  if {[dict exists $arrivals $name/A] && [dict exists $arrivals $name/Y]} {
    return [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
  }
  return 0.0
}

# Offsets of the ECO's readings: {port {setup_slow hold_slow hold_fast}}
proc read_port_offsets {} {
  set slow [read_corner_slacks slow]
  set fast [read_corner_slacks fast]
  set ::port_offsets [dict create]
  dict for {name slacks} $slow {
    set port [get_ports $name]
    set setup [port_path $port slow max]
    set slow_hold [port_path $port slow min]
    set fast_hold [port_path $port fast min]
    if {"NA" in $slacks || [llength $setup] == 0 || [llength $slow_hold] == 0 || [llength $fast_hold] == 0
        || ![dict exists $fast $name] || [lindex [dict get $fast $name] 1] eq "NA"} {
      continue
    }
    dict set ::port_offsets $name [list \
      [expr {[lindex $slacks 0] - [lindex $setup 0]}] \
      [expr {[lindex $slacks 1] - [lindex $slow_hold 0]}] \
      [expr {[lindex [dict get $fast $name] 1] - [lindex $fast_hold 0]}]]
  }
  puts "eco: port slack of each corner read alone for [dict size $::port_offsets] ports"
}

# {slack {pin arrival ...}} as sign-off reads it
proc true_path {port corner kind} {
  set path [port_path $port $corner $kind]
  set name [get_full_name $port]
  if {[llength $path] == 0 || ![dict exists $::port_offsets $name]} {
    return {}
  }
  set index [expr {$kind eq "max" ? 0 : ($corner eq "slow" ? 1 : 2)}]
  return [list [expr {[lindex $path 0] + [lindex [dict get $::port_offsets $name] $index]}] [lindex $path 1]]
}

# HOLD PADDING ON PORT PATHS
# Hold on the port paths is repaired from the tree onwards on estimated
# clocks and wires, and on the routed entry some bank read inputs kept
# 35 ps of hold slack at the fast corner behind three hold buffers while
# they missed setup by 23 ps. Each port path within 10 ps of setup loses
# buffers behind its port buffer, the slowest first, as long as hold keeps
# the repair's margin at both corners.
proc trim_port_hold_buffers {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set goal 10.0
  set block [ord::get_db_block]
  set removed 0
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in [list clk $::env(SCAN_ENABLE_PORT)]} {
      continue
    }
    set port [get_ports [$bterm getName]]
    set setup [true_path $port slow max]
    if {[llength $setup] == 0 || [lindex $setup 0] >= $goal} {
      continue
    }
    # The cell at the pin is the port's own buffer and stays, and so do
    # inverters, which set the polarity.
    set candidates {}
    foreach inst [lrange [port_repeaters $bterm] 1 end] {
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend candidates [$inst getName]
      }
    }
    if {[llength $candidates] == 0} {
      continue
    }
    lassign [true_path $port slow min] slow_hold slow_arrivals
    lassign [true_path $port fast min] fast_hold fast_arrivals
    set need [expr {$goal - [lindex $setup 0]}]
    set ranked [lsort -real -decreasing -index 1 [lmap name $candidates {list $name [cell_delay [lindex $setup 1] $name]}]]
    set chosen {}
    foreach entry $ranked {
      lassign $entry name gain
      set slow_loss [cell_delay $slow_arrivals $name]
      set fast_loss [cell_delay $fast_arrivals $name]
      if {$slow_hold - $slow_loss < $margin || $fast_hold - $fast_loss < $margin} {
        continue
      }
      lappend chosen $name
      set slow_hold [expr {$slow_hold - $slow_loss}]
      set fast_hold [expr {$fast_hold - $fast_loss}]
      set need [expr {$need - $gain}]
      if {$need <= 0} {
        break
      }
    }
    foreach name $chosen {
      set cells [get_cells -quiet $name]
      if {[llength $cells] == 1} {
        remove_buffers $cells
        incr removed
      }
    }
    if {[llength $chosen] > 0} {
      incr ports
    }
  }
  puts "eco: $removed hold buffers taken off $ports port paths short of setup"
}

# HOLD AT PORTS
# Ahead of the ECO's hold repair, an output that misses the margin and has
# 40 ps of setup slack to spare gets one buffer ahead of its port buffer,
# and the nets of ports that meet hold at both corners are kept from the
# repair where its own reading says otherwise.
proc port_nets {bterm} {
  set nets [list [$bterm getNet]]
  foreach inst [port_repeaters $bterm] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $nets} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc prepare_port_hold {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  set padded 0
  set ::kept_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in [list clk $::env(SCAN_ENABLE_PORT)]} {
      continue
    }
    set port [get_ports [$bterm getName]]
    set fast_hold [true_path $port fast min]
    set slow_hold [true_path $port slow min]
    if {[llength $fast_hold] == 0 || [llength $slow_hold] == 0} {
      continue
    }
    if {[lindex $fast_hold 0] >= $margin && [lindex $slow_hold 0] >= $margin} {
      set seen [expr {min([lindex [port_path $port fast min] 0], [lindex [port_path $port slow min] 0])}]
      if {$seen < $margin} {
        lappend ::kept_nets {*}[port_nets $bterm]
      }
      continue
    }
    set chain [port_repeaters $bterm]
    set setup [true_path $port slow max]
    if {[$bterm getIoType] ne "OUTPUT" || [llength $chain] < 2 || [llength $setup] == 0 || [lindex $setup 0] < 40.0} {
      continue
    }
    set port_buffer [lindex $chain 0]
    foreach iterm [$port_buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    set box [$port_buffer getBBox]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name port_hold_out -net_name port_hold_out
    incr padded
    # A BUFx2 adds about 10 ps at the fast corner. Where that is enough,
    # the repair's own reading must not pad the port a second time.
    if {min([lindex $fast_hold 0], [lindex $slow_hold 0]) + 9.0 >= $margin} {
      lappend ::kept_nets {*}[port_nets $bterm]
    }
  }
  set ::kept_nets [lsort -unique $::kept_nets]
  foreach net $::kept_nets {
    $net setDoNotTouch 1
  }
  puts "eco: $padded outputs padded for hold, nets of [llength $::kept_nets] kept from the hold repair"
}

# LAUNCH REGISTERS OF THE LAST SETUP MISSES
# Repair sizes and buffers the logic but leaves the registers as they are,
# so a path that is little more than a register and its port buffer, such
# as a twiddle output whose register sits late in the tree, keeps its miss
# (twid_out[67], -1.8 ps). The launching register of each path still short
# of the ECO's margin takes its SLVT twin, which has the same footprint and
# pins, so only its nets are rerouted.
proc swap_launch_registers {margin} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $margin] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set inst [get_property $start instance]
    set master [get_property [get_property $inst liberty_cell] name]
    if {![regexp {^(SDF|DFF)\w*_ASAP7_75t_[RL]$} $master]} {
      continue
    }
    regsub {_[RL]$} $master _SL twin
    set cell [get_lib_cells -quiet */$twin]
    if {[llength $cell] == 0} {
      continue
    }
    replace_cell $inst [lindex $cell 0]
    incr swapped
  }
  puts "eco: $swapped launching registers of setup misses swapped to SLVT"
}

# ORDER IN THE ECO
# The buffers must go after the router's incremental session has started,
# or the changed nets get no new guides, so these steps run inside the
# ECO's repair calls.
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
}
proc repair_timing_helper {args} {
  if {![info exists ::port_offsets]} {
    read_port_offsets
    trim_port_hold_buffers
  }
  if {"-hold" ni $args} {
    flow_repair_timing_helper {*}$args
    swap_launch_registers $::env(ECO_SETUP_MARGIN)
    return
  }
  prepare_port_hold
  flow_repair_timing_helper {*}$args
  foreach net $::kept_nets {
    $net setDoNotTouch 0
  }
}
