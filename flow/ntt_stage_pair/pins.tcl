# PINS
# Sourced once the macro column is placed. The chain enters on the west edge
# and leaves on the east edge at the same heights, in the gap between the
# two delay lines, so that neighbouring slices join by straight wires. The
# twiddle inputs take the rest of the west edge. Clock, reset, advance,
# position and scan are on the south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set west_chain {}
set east_chain {}
set west_other {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    chain_in*  { lappend west_chain $name }
    chain_out* { lappend east_chain $name }
    twid_in*   { lappend west_other $name }
    clk - rst_n - advance* - position* - scan* { lappend south $name }
    default { utl::error FLW 931 "no edge planned for port $name" }
  }
}

set delay_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend delay_boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set delay_boxes [lsort -integer -index 0 $delay_boxes]
set gap_bottom [expr {[lindex $delay_boxes 0 1] / double($dbu)}]
set gap_top [expr {[lindex $delay_boxes 1 0] / double($dbu)}]

# Bus bits in index order, so that both edges list them alike
set_io_pin_constraint -pin_names [lsort -dictionary $west_chain] -region left:$gap_bottom-$gap_top -group -order
set_io_pin_constraint -pin_names [lsort -dictionary $east_chain] -region right:$gap_bottom-$gap_top -group -order
set_io_pin_constraint -pin_names [lsort -dictionary $west_other] -region left:*
set_io_pin_constraint -pin_names $south -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Kept by the later pin placement step
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
