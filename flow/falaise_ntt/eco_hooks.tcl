# PORT PATHS AS SIGN-OFF READS THEM
# The ECO times both corners in one session, with one reference register for
# the port delays, where sign-off times each corner alone. On the top's west
# twiddle inputs that made the ECO pad hold to its margin while each fast
# corner read alone kept 25 to 40 ps of hold, and setup stayed 1 ps short
# behind four hold buffers (twid_west_data[54]). The entry's port steps, which
# read each port's slack a corner a session and take hold buffers off port
# paths short of setup, serve the top's ports as well.
source $::env(PORT_ECO_TCL)

# The top's own repair settings replace the partitions'.
source [file join [file dirname [info script]] .. .. tools top_layout.tcl]

# HOLD BUFFERS MADE FASTER
# Taking a hold buffer off moves a west input by 28 to 41 ps at the slow
# corner and 11 to 17 ps at the fast one, too coarse for some: one twiddle
# input kept +2.7 ps of setup behind three BUFx4 hold buffers with 16.9 ps
# of hold at the fast corner, where each buffer would have cost 16.4 ps
# (s_twid_tdata[217]). On an input still short of the setup goal, each hold
# buffer behind the port's own takes the fastest of these masters that
# keeps hold above the margin at both corners.
proc speed_port_hold_buffers {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set goal 10.0
  set masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
  set swapped 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
        || [$bterm getName] in [list clk $::env(SCAN_ENABLE_PORT)]} {
      continue
    }
    set port [get_ports [$bterm getName]]
    set setup [true_path $port slow max]
    if {[llength $setup] == 0 || [lindex $setup 0] >= $goal} {
      continue
    }
    set best [lindex $setup 0]
    foreach inst [lrange [port_repeaters $bterm] 1 end] {
      if {$best >= $goal || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set cell [get_cells [$inst getName]]
      set original [[$inst getMaster] getName]
      set kept $original
      foreach master $masters {
        if {$master eq $kept} {
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        set trial [lindex [true_path $port slow max] 0]
        set slow_hold [lindex [true_path $port slow min] 0]
        set fast_hold [lindex [true_path $port fast min] 0]
        if {$trial ne "" && $slow_hold ne "" && $fast_hold ne ""
            && $trial > $best && $slow_hold >= $margin && $fast_hold >= $margin} {
          set best $trial
          set kept $master
        } else {
          replace_cell $cell [lindex [get_lib_cells */$kept] 0]
        }
      }
      if {$kept ne $original} {
        incr swapped
      }
    }
  }
  puts "eco: $swapped hold buffers of inputs short of setup given faster masters"
}

# BALANCED INPUTS KEPT FROM THE REPAIRS
# After the hold buffers are taken off, an input whose path meets the setup
# goal and the hold margin at both corners, each read alone, keeps its
# cells and nets through the ECO's setup and hold repairs. Those repairs
# time both corners in one session against one reference register: on the
# west twiddle inputs the hold repair put 294 buffers back behind the port
# steps, up to 69 ps at the slow corner on one path (s_twid_tdata[130]),
# and flat timing read +1.6 ps of setup on one twiddle pin whose fast
# corner kept 19 ps of hold (s_twid_tdata[43]).
rename trim_port_hold_buffers remove_port_hold_buffers
proc trim_port_hold_buffers {} {
  remove_port_hold_buffers
  speed_port_hold_buffers
  set margin $::env(HOLD_SLACK_MARGIN)
  set ::balanced_ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
        || [$bterm getName] in [list clk $::env(SCAN_ENABLE_PORT)]} {
      continue
    }
    set port [get_ports [$bterm getName]]
    set setup [true_path $port slow max]
    set slow_hold [true_path $port slow min]
    set fast_hold [true_path $port fast min]
    if {[llength $setup] == 0 || [llength $slow_hold] == 0 || [llength $fast_hold] == 0} {
      continue
    }
    if {[lindex $setup 0] < 10.0 || [lindex $slow_hold 0] < $margin || [lindex $fast_hold 0] < $margin} {
      continue
    }
    foreach net [port_nets $bterm] {
      $net setDoNotTouch 1
      lappend ::balanced_ports $net
    }
    foreach inst [port_repeaters $bterm] {
      $inst setDoNotTouch 1
      lappend ::balanced_ports $inst
    }
  }
  puts "eco: [llength $::balanced_ports] cells and nets of balanced inputs kept from the repairs"
}

rename repair_timing_helper port_repair_timing_helper
proc repair_timing_helper {args} {
  port_repair_timing_helper {*}$args
  if {"-hold" in $args} {
    foreach object $::balanced_ports {
      $object setDoNotTouch 0
    }
  }
}
