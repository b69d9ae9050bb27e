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
# In the shift mode, case analysis leaves the functional data pins untimed.
set unconstrained ""
set open_ends 0
if {$mode eq "func"} {
  with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
  set open_ends [regexp -all -line {^\s+\S+} $unconstrained]
}
puts [format "handoff_check: %s corner, %s mode: setup %.1f ps, hold %.1f ps, %d unconstrained endpoints" \
  $corner $mode $setup $hold $open_ends]
if {$setup < 0 || $hold < 0 || $open_ends > 0} {
  puts $unconstrained
  report_checks -path_delay min_max -digits 1
  puts "handoff_check: FAIL: $corner corner, $mode mode"
  exit 1
}
puts "handoff_check: PASS: $corner corner, $mode mode"
