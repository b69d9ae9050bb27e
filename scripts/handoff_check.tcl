# Times the top from its hand-off set alone, as chip integration reads it:
# the kit's cells and the bank RAM's view, the partitions' abstracts and
# timing views, the top's netlist, parasitics and standalone constraints.
#   HANDOFF=build/handoff CORNER_NAME=slow|fast TIMING_MODE=func|shift KIT_LEFS=... KIT_LIBS=... \
#     openroad scripts/handoff_check.tcl

set handoff $::env(HANDOFF)
set corner $::env(CORNER_NAME)
set mode $::env(TIMING_MODE)
set partitions {ntt_stage_pair ntt_entry}

proc need {file} {
  if {![file exists $file] || [file size $file] == 0} {
    puts "handoff_check: FAIL: missing $file"
    exit 1
  }
  return $file
}

# VIEWS
foreach lef $::env(KIT_LEFS) {
  read_lef [need $lef]
}
foreach partition $partitions {
  read_lef [need $handoff/$partition/$partition.lef]
}
foreach lib $::env(KIT_LIBS) {
  read_liberty [need $lib]
}
foreach partition $partitions {
  read_liberty [need $handoff/$partition/${partition}_$corner.lib]
}

# TOP
read_verilog [need $handoff/falaise_ntt/falaise_ntt.v]
link_design falaise_ntt
read_spef [need $handoff/falaise_ntt/falaise_ntt_$corner.spef]

read_sdc [need $handoff/falaise_ntt/falaise_ntt_${mode}_$corner.sdc]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

# MINIMUM PERIOD AND PULSE WIDTH
# The partitions' timing views carry these at their clock pins. The timer
# prints only the worst check of a kind, as one row that ends in its slack.
# The capture runs its command in a scope of its own and swallows an error,
# so the command is substituted here and an empty report fails as unread.
proc worst_check {kind} {
  set result [with_output_to_variable report "report_check_types -$kind -digits 3 -no_line_splits"]
  set row ""
  regexp {\n-+\n(.*)$} $report -> row
  set row [string trim [regsub -all {\s+} $row " "]]
  set number {-?[0-9]+\.[0-9]+}
  if {![regexp "^(\\S+(?: \\((?:high|low)\\))?) $number $number ($number) \\((?:MET|VIOLATED)\\)\$" $row -> pin slack]} {
    puts "$report\n$result"
    puts "handoff_check: FAIL: unread $kind report"
    exit 1
  }
  return [list [expr {[sta::time_ui_sta $slack] * 1e12}] $pin]
}
lassign [worst_check min_period] period period_pin
lassign [worst_check min_pulse_width] pulse pulse_pin

# In the shift mode, case analysis leaves the functional data pins untimed.
set unconstrained ""
set open_ends 0
if {$mode eq "func"} {
  with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
  set open_ends [regexp -all -line {^\s+\S+} $unconstrained]
}
puts [format "handoff_check: %s corner, %s mode: setup %.3f ps, hold %.3f ps, min period %.3f ps at %s, min pulse width %.3f ps at %s, %d unconstrained endpoints" \
  $corner $mode $setup $hold $period $period_pin $pulse $pulse_pin $open_ends]

set misses {}
if {$setup < 0} {lappend misses setup}
if {$hold < 0} {lappend misses hold}
if {$period < 0} {lappend misses "min period"}
if {$pulse < 0} {lappend misses "min pulse width"}
if {$open_ends > 0} {lappend misses "unconstrained endpoints"}
if {[llength $misses] > 0} {
  puts $unconstrained
  report_checks -path_delay min_max -digits 1
  report_check_types -min_period -min_pulse_width -violators -digits 1
  puts "handoff_check: FAIL: $corner corner, $mode mode: [join $misses {, }]"
  exit 1
}
puts "handoff_check: PASS: $corner corner, $mode mode"
