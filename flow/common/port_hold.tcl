# HOLD PADDING AT WIDE INPUTS
# An input that feeds a stream buffer directly reaches every entry of the
# buffer, each entry behind its own clock gate and clocked up to 50 ps
# after the mean arrival that the port's minimum delay counts from. Hold
# repair padded each of these loads on its own (7,722 buffers in the entry,
# which then failed global routing). Here a short chain of buffers at the
# pin pads all loads of such a port at once, as long as the port's setup
# slack stays above the setup guard.

set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_guard 40.0
set pad_cell [get_lib_cells */BUFx2_ASAP7_75t_R]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc port_fanout {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return [llength $iterms]
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [llength [[$iterm getNet] getITerms]]
    }
  }
  return 1
}

proc port_slack {port delay} {
  set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set padded 0
set inserted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[port_fanout $bterm] < 4} {
    continue
  }
  set name [$bterm getName]
  set port [get_ports $name]
  set box [$bterm getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set count 0
  while {$count < 8 && [port_slack $port min] < $hold_margin && [port_slack $port max] > $setup_guard} {
    insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects $port] -location $location \
      -buffer_name port_hold -net_name port_hold
    incr count
  }
  if {$count > 0} {
    incr padded
    incr inserted $count
  }
}
puts "hold: $inserted buffers pad $padded wide inputs at their pins"
