# ENGINE REFERENCE
# Flat, the port budgets count from the register nearest the mean clock
# arrival over every register of the engine, while the top alone, with the
# partitions as views, takes the mean over its own registers. On the
# signed-off layouts the engine's reference came 8.8 ps later at the slow
# corner and 6.6 ps earlier at the fast one, and a twiddle input that the
# top met by 8.7 ps missed flat by 0.2 ps. The top's flow therefore times
# its inputs against the later of the two references for setup and the
# earlier for hold. The partitions' registers are taken from the latency
# files that register_latency.tcl writes for each partition and corner
# (ENGINE_LATENCY_DIR/MASTER_CORNER.txt), added to the arrival at each
# instance's clock pin.

# Early and late clock arrival at a pin, in ps
proc engine_arrival {pin scene clock_name} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "engine_reference: no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# The corner of a scene: the flow's scenes are named after their corners,
# and a session of one corner reads the partitions' views of that corner.
proc engine_corner {scene} {
  if {$scene in {slow fast}} {
    return $scene
  }
  if {[llength [get_libs -quiet *_fast]]} {
    return fast
  }
  return slow
}

# {late early}: how much later the engine's reference arrives for setup,
# and how much earlier for hold, than the top's own, in ps and not below 0
proc engine_reference_shift {clock_name} {
  set top_reference [lindex [at_mean_arrival $clock_name] end]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set sinks [::clock_arrival::sinks $clock_name]

  # Every register's arrival, midway between early and late
  set middle [dict create]
  set partition_early [dict create]
  set partition_late [dict create]
  foreach scene $scenes {
    dict for {pin time} [dict get $sinks $scene] {
      dict set middle [get_full_name $pin] $scene $time
    }
    set corner [engine_corner $scene]
    foreach instance [get_cells -quiet -filter "is_macro == 1" *] {
      set master [get_property $instance ref_name]
      set file [file join $::env(ENGINE_LATENCY_DIR) ${master}_$corner.txt]
      if {![file exists $file]} {
        continue
      }
      set name [get_full_name $instance]
      lassign [engine_arrival [get_pins $name/clk] $scene $clock_name] pin_early pin_late
      set channel [open $file]
      while {[gets $channel line] >= 0} {
        lassign $line register early late
        set key $name/$register
        set early [expr {$pin_early + $early}]
        set late [expr {$pin_late + $late}]
        dict set partition_early $key $scene $early
        dict set partition_late $key $scene $late
        dict set middle $key $scene [expr {($early + $late) / 2.0}]
      }
      close $channel
    }
  }
  if {![dict size $partition_early]} {
    error "engine_reference: no latency file in $::env(ENGINE_LATENCY_DIR) matches a partition"
  }

  # The register nearest the mean at every scene, as sign-off picks it
  set means [dict create]
  foreach scene $scenes {
    set sum 0.0
    dict for {key times} $middle {
      set sum [expr {$sum + [dict get $times $scene]}]
    }
    dict set means $scene [expr {$sum / [dict size $middle]}]
  }
  set best ""
  set best_off 0.0
  foreach key [lsort [dict keys $middle]] {
    set off 0.0
    foreach scene $scenes {
      set off [expr {max($off, abs([dict get $middle $key $scene] - [dict get $means $scene]))}]
    }
    if {$best eq "" || $off < $best_off} {
      set best $key
      set best_off $off
    }
  }

  set late_shift 0.0
  set early_shift 0.0
  foreach scene $scenes {
    lassign [engine_arrival $top_reference $scene $clock_name] top_early top_late
    if {[dict exists $partition_early $best]} {
      set engine_early [dict get $partition_early $best $scene]
      set engine_late [dict get $partition_late $best $scene]
    } else {
      lassign [engine_arrival [get_pins $best] $scene $clock_name] engine_early engine_late
    }
    set late_shift [expr {max($late_shift, $engine_late - $top_late)}]
    set early_shift [expr {max($early_shift, $top_early - $engine_early)}]
    puts [format "engine_reference: %s, %d registers, mean %.1f ps; engine %s at %.1f:%.1f, top %s at %.1f:%.1f" \
      $scene [dict size $middle] [dict get $means $scene] $best $engine_early $engine_late \
      [get_full_name $top_reference] $top_early $top_late]
  }
  return [list $late_shift $early_shift]
}
