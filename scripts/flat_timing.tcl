# FLAT TIMING ACROSS THE HIERARCHY
# One mode and one corner a session. Every level's netlist and SPEF come
# from FLAT_DIR, as scripts/flat_export.tcl writes them.

set flat_dir $::env(FLAT_DIR)
set mode $::env(TIMING_MODE)
set corner $::env(CORNER_NAME)
set name ${mode}_$corner
set partitions {u_stage_pair0 ntt_stage_pair u_stage_pair1 ntt_stage_pair u_stage_pair2 ntt_stage_pair
                u_stage_pair3 ntt_stage_pair u_entry ntt_entry}

proc fail {message} {
  puts stderr "flat_timing: FAIL: $message"
  exit 1
}

# INPUTS
set missing {}
foreach level {falaise_ntt ntt_stage_pair ntt_entry} {
  foreach suffix {v spef} {
    if {![file exists $flat_dir/$level.$suffix]} {
      lappend missing $flat_dir/$level.$suffix
    }
  }
}
foreach lib $::env(LIBS) {
  if {![file exists $lib]} {
    lappend missing $lib
  }
}
if {![file exists $::env(FLAT_SDC)]} {
  lappend missing $::env(FLAT_SDC)
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}

# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach level {ntt_stage_pair ntt_entry falaise_ntt} {
  read_verilog $flat_dir/$level.v
}
if {![link_design -no_black_boxes falaise_ntt]} {
  fail "the netlists do not link"
}
foreach {instance level} $partitions {
  if {![llength [get_cells -quiet $instance]]} {
    fail "no partition instance $instance"
  }
}

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same files.
read_spef $flat_dir/falaise_ntt.spef
foreach {instance level} $partitions {
  read_spef -path $instance $flat_dir/$level.spef
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated_file $flat_dir/${name}_unannotated.txt
set out [open $unannotated_file w]
puts $out $annotation
close $out
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count"
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# CONSTRAINTS
# The trees of every level count as built only when all of them are.
set ::clock_tree_built $::env(FLAT_CLOCKS_BUILT)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The register files inside the stage pairs have only a typical view. The
# top's constraints cannot name them, so they take the stage pair's own
# derate here.
set register_file_cells [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {![llength $register_file_cells]} {
  fail "no register file in the libraries"
}
set_timing_derate -early -cell_delay 0.90 $register_file_cells
set_timing_derate -late -cell_delay 1.10 $register_file_cells
set_timing_derate -late -cell_check 1.10 $register_file_cells

# SEGMENTS
# Each station segment of the bus plan, in the plan's order, named by the
# ports or partition pins that its paths pass, or by the stations at its
# ends. The position strap is left out, because its tie cells start no path.
proc pins {pattern {direction ""}} {
  if {$direction eq ""} {
    return [get_pins -quiet $pattern]
  }
  return [get_pins -quiet $pattern -filter "direction == $direction"]
}
proc cells {patterns} {
  return [get_cells -quiet $patterns]
}

set segments [list \
  "coefficient pins to west"     [list -from [get_ports -quiet {s_coef_tdata* s_coef_tvalid s_coef_tlast s_coef_tuser}]] \
  "coefficient west to entry"    [list -through [pins u_entry/coef_in_* input]] \
  "twiddle pins to west"         [list -from [get_ports -quiet {s_twid_tdata* s_twid_tvalid s_twid_tlast}]] \
  "twiddle west to entry"        [list -through [pins u_entry/twid_in_* input]] \
  "entry ready to west"          [list -through [concat [pins u_entry/coef_in_ready] [pins u_entry/twid_in_ready]]] \
  "west ready to pins"           [list -to [get_ports -quiet {s_coef_tready s_twid_tready}]] \
  "twiddle buffer to twid_out"   [list -from [cells u_entry/u_twid_buffer*] -to [cells u_entry/twid_out*]] \
  "entry to S0"                  [list -through [pins u_stage_pair0/chain_in*]] \
  "S0 to S1"                     [list -through [pins u_stage_pair1/chain_in*]] \
  "S1 to S2"                     [list -through [pins u_stage_pair2/chain_in*]] \
  "S2 to S3"                     [list -through [pins u_stage_pair3/chain_in*]]]
foreach pair {0 1 2 3} {
  lappend segments "twiddle entry to S$pair" [list -through [pins u_stage_pair$pair/twid_in*]]
  lappend segments "twiddle S$pair page write" \
    [list -from [cells u_stage_pair$pair/twiddle_q*] -to [cells u_stage_pair$pair/u_pages*u_macro]]
}
lappend segments \
  "S3 return to entry"           [list -through [pins u_entry/ret_in*]] \
  "return to bank ports"         [list -from [cells {u_entry/return_lanes_q* u_entry/return_write_q*}]] \
  "entry to bank-side registers" [list -through [concat [pins u_entry/bank_enable*] [pins u_entry/bank_write*] [pins u_entry/bank_address*]]] \
  "bank-side registers to banks" [list -to [cells g_bank*u_macro]] \
  "banks to read capture"        [list -from [cells g_bank*u_macro]] \
  "read capture to read data"    [list -from [cells g_bank*captured*]] \
  "bank read data to entry"      [list -through [pins u_entry/bank_read_data*]] \
  "S3 to east station"           [list -through [pins u_stage_pair3/chain_out*] -to [cells east_*]] \
  "east station to output"       [list -from [cells {east_* u_out_buffer*}] -to [cells {out_word_q* out_valid_q* out_flags_q* u_out_buffer*}]] \
  "output registers to pins"     [list -to [get_ports -quiet {m_coef_tdata* m_coef_tvalid m_coef_tlast m_coef_tuser*}]] \
  "output ready pin"             [list -from [get_ports -quiet m_coef_tready]] \
  "advance entry to regions"     [list -through [pins u_entry/advance_out]] \
  "advance regions to stations"  [list -from [cells advance_region_*]] \
  "reset pin"                    [list -from [get_ports -quiet rst_n]] \
  "reset pin to regions"         [list -from [cells reset_n_pin*]] \
  "reset regions to stations"    [list -from [cells reset_n_region_*]] \
  "entry status to east"         [list -through [concat [pins u_entry/status*] [pins u_entry/out_room]]] \
  "status to output"             [list -from [cells {status_q* u_status_buffer*}]] \
  "scan pins to chains"          [list -from [get_ports -quiet scan_in*]] \
  "chains to scan pins"          [list -to [get_ports -quiet scan_out*]]

# Scan enable gates every scan output and is 0 in the functional mode, so
# the chains' ends are timed in the shift mode only. The scan inputs still
# reach the flops' scan pins in the functional mode, and are timed there too.
set shift_only {"chains to scan pins"}

set table [open $flat_dir/$name.txt w]
set csv [open $flat_dir/$name.csv w]
set paths_file $flat_dir/${name}_paths.txt
file delete $paths_file
puts $csv "mode,corner,segment,check,endpoints,failing,wns_ps,tns_ps,worst_startpoint,worst_endpoint,status"
puts $table "== $mode mode, $corner corner"
puts $table "drivers without parasitics: $unannotated, in part: $partial (listed in [file tail $unannotated_file])"
puts $table [format "%-30s %-5s %9s %7s %9s %11s  %s" segment check endpoints failing "wns (ps)" "tns (ps)" status]
set misses 0

foreach {segment options} $segments {
  if {$mode ne "shift" && $segment in $shift_only} {
    puts $table [format "%-30s %-5s %9s %7s %9s %11s  %s" $segment - - - - - "not timed in this mode"]
    continue
  }
  foreach {flag objects} $options {
    if {![llength $objects]} {
      fail "segment \"$segment\" matches no $flag object"
    }
  }
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths {*}$options -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "segment \"$segment\" has no $check path"
    }
    set worst ""
    set failing 0
    set tns 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
      }
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $end
      }
    }
    set wns [get_property $worst slack]
    set status [expr {$failing ? "FAIL" : "pass"}]
    if {$failing} {
      incr misses
    }
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    puts $table [format "%-30s %-5s %9d %7d %9.1f %11.1f  %s" $segment $check [llength $ends] $failing $wns $tns $status]
    puts $csv [join [list $mode $corner "\"$segment\"" $check [llength $ends] $failing [format %.1f $wns] [format %.1f $tns] $from $to $status] ,]
    set out [open $paths_file a]
    puts $out "==== $segment, $check"
    close $out
    report_checks {*}$options -path_delay $delay -fields {capacitance slew fanout} -digits 1 >> $paths_file
  }
}

# WHOLE DESIGN
foreach {check side} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
  if {$worst eq ""} {
    fail "no $check path in the design"
  }
  with_output_to_variable text { report_tns -$side -digits 1 }
  if {![regexp "tns $side (\\S+)" $text -> tns]} {
    fail "report_tns gave no figure: $text"
  }
  set wns [get_property $worst slack]
  puts $table [format "%-30s %-5s %9s %7s %9.1f %11.1f  %s" "whole design" $check - - $wns $tns \
    "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"]
  puts $csv [join [list $mode $corner "\"whole design\"" $check "" "" [format %.1f $wns] $tns \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] info] ,]
}

# CLOCK AT THE PORT REGISTERS
# Latency is the mean of the early and late arrival at a register's clock
# pin. Skew is the spread of that latency over one group of registers: the
# port registers of each partition, the top's registers that face a
# partition pin, and all of these together.
proc clock_pins {pins} {
  set registers {}
  foreach pin $pins {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
  return $registers
}

proc latency_row {label registers} {
  global table latency_csv mode corner
  if {![dict size $registers]} {
    fail "no registers found for $label"
  }
  set latencies {}
  dict for {pin_name clock_pin} $registers {
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no clock arrival at $pin_name"
    }
    lappend latencies [expr {($early + $late) / 2.0}]
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $table [format "%-16s %9d %11.1f %11.1f %11.1f %9.1f" $label [llength $latencies] $low $mean $high [expr {$high - $low}]]
  puts $latency_csv [join [list $mode $corner $label [llength $latencies] [format %.1f $low] [format %.1f $mean] \
    [format %.1f $high] [format %.1f [expr {$high - $low}]]] ,]
}

set latency_csv [open $flat_dir/${name}_latency.csv w]
puts $latency_csv "mode,corner,instance,registers,latency_min_ps,latency_mean_ps,latency_max_ps,skew_ps"
puts $table ""
if {!$::clock_tree_built} {
  puts $table "Clock latency and skew are not measured, because the clocks are ideal."
} else {
  puts $table [format "%-16s %9s %11s %11s %11s %9s" "port registers" registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
  set everywhere {}
  set all_inputs {}
  set all_outputs {}
  foreach {instance level} $partitions {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
      if {[regexp {/(clk|scan_in|scan_out|scan_en)(\[|$)} [get_full_name $pin]]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    lappend all_inputs {*}$inputs
    lappend all_outputs {*}$outputs
    set inside {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
      if {[string match $instance/* [get_full_name $pin]]} {
        lappend inside $pin
      }
    }
    set registers [clock_pins $inside]
    latency_row $instance $registers
    set everywhere [dict merge $everywhere $registers]
  }

  # Registers of the top itself have no hierarchy in their names.
  set facing {}
  foreach pin [concat [get_fanout -from $all_outputs -endpoints_only] [get_fanin -to $all_inputs -startpoints_only]] {
    if {[string first / [get_full_name [get_cells -of_objects $pin]]] < 0} {
      lappend facing $pin
    }
  }
  set top_registers [clock_pins $facing]
  latency_row "top stations" $top_registers
  latency_row "all partitions" $everywhere
  latency_row "all" [dict merge $everywhere $top_registers]
}

close $latency_csv
close $csv
close $table
if {$misses} {
  puts stderr "flat_timing: FAIL: $misses segment checks miss in $mode mode at the $corner corner"
  exit 1
}
puts "flat_timing: every segment meets in $mode mode at the $corner corner"
