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

# SEGMENTS
# Each segment of the bus plan is named by the partition pins that its paths
# pass, or by the registers and RAM pins at its ends.
proc pins {pattern {direction ""}} {
  if {$direction eq ""} {
    return [get_pins -quiet $pattern]
  }
  return [get_pins -quiet $pattern -filter "direction == $direction"]
}

set segments [list \
  "west stations to entry"       [list -through [concat [pins u_entry/coef_in_* input] [pins u_entry/twid_in_* input]]] \
  "entry ready to west stations" [list -through [concat [pins u_entry/coef_in_ready] [pins u_entry/twid_in_ready]]] \
  "entry to S0"                  [list -through [pins u_stage_pair0/chain_in*]] \
  "S0 to S1"                     [list -through [pins u_stage_pair1/chain_in*]] \
  "S1 to S2"                     [list -through [pins u_stage_pair2/chain_in*]] \
  "S2 to S3"                     [list -through [pins u_stage_pair3/chain_in*]]]
foreach pair {0 1 2 3} {
  lappend segments "twiddle entry to S$pair" [list -through [pins u_stage_pair$pair/twid_in*]]
  lappend segments "twiddle S$pair page write" \
    [list -from [get_cells -quiet u_stage_pair$pair/twiddle_q*] -to [get_cells -quiet u_stage_pair$pair/u_pages*u_macro]]
}
lappend segments \
  "S3 return to entry"           [list -through [pins u_entry/ret_in*]] \
  "entry to bank-side registers" [list -through [concat [pins u_entry/bank_enable*] [pins u_entry/bank_write*] [pins u_entry/bank_address*]]] \
  "bank-side registers to banks" [list -to [get_cells -quiet g_bank*u_macro]] \
  "banks to read capture"        [list -from [get_cells -quiet g_bank*u_macro]] \
  "bank read data to entry"      [list -through [pins u_entry/bank_read_data*]] \
  "S3 to east station"           [list -through [pins u_stage_pair3/chain_out*] -to [get_cells -quiet east_*]] \
  "advance to partitions"        [list -through [concat [pins u_entry/advance_out] [pins u_stage_pair*/advance]]] \
  "reset to partitions"          [list -through [concat [pins u_entry/rst_n] [pins u_stage_pair*/rst_n]]] \
  "entry status to east"         [list -through [concat [pins u_entry/status*] [pins u_entry/out_room]]]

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
# pin. Skew is the spread of that latency over the partition's port
# registers, and the last row spreads over all partitions.
set latency_csv [open $flat_dir/${name}_latency.csv w]
puts $latency_csv "mode,corner,instance,registers,latency_min_ps,latency_mean_ps,latency_max_ps,skew_ps"
puts $table ""
if {!$::clock_tree_built} {
  puts $table "Clock latency and skew are not measured, because the clocks are ideal."
} else {
  puts $table [format "%-16s %9s %11s %11s %11s %9s" "port registers" registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
  set everywhere {}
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
    set registers {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
      if {![string match $instance/* [get_full_name $pin]]} continue
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
    if {![dict size $registers]} {
      fail "no port registers found in $instance"
    }
    set latencies {}
    dict for {label clock_pin} $registers {
      set early [get_property $clock_pin arrival_min_rise]
      set late [get_property $clock_pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at $label"
      }
      lappend latencies [expr {($early + $late) / 2.0}]
    }
    lappend everywhere {*}$latencies
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $table [format "%-16s %9d %11.1f %11.1f %11.1f %9.1f" $instance [llength $latencies] $low $mean $high [expr {$high - $low}]]
    puts $latency_csv [join [list $mode $corner $instance [llength $latencies] [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]] ,]
  }
  set low [tcl::mathfunc::min {*}$everywhere]
  set high [tcl::mathfunc::max {*}$everywhere]
  set mean [expr {[tcl::mathop::+ {*}$everywhere] / [llength $everywhere]}]
  puts $table [format "%-16s %9d %11.1f %11.1f %11.1f %9.1f" "all partitions" [llength $everywhere] $low $mean $high [expr {$high - $low}]]
  puts $latency_csv [join [list $mode $corner all [llength $everywhere] [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]] ,]
}

close $latency_csv
close $csv
close $table
if {$misses} {
  puts stderr "flat_timing: FAIL: $misses segment checks miss in $mode mode at the $corner corner"
  exit 1
}
puts "flat_timing: every segment meets in $mode mode at the $corner corner"
