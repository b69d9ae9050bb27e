# PINS
# The entry sits in the middle of the scratchpad field. Coefficients and
# twiddles come in on the west edge. Banks 0 to 15 are reached over the west
# half-field and banks 16 to 31 over the east half-field, so their ports are
# split between the two edges. The chain launch, the twiddle bus and the
# return from the chain's east end are on the east edge. Clock, reset, hold,
# status and scan are on the south edge.

set block [ord::get_db_block]
set bank_widths {bank_enable 1 bank_write 1 bank_address 11 bank_write_data 39 bank_read_data 39}
set banks_west 16

set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^(\w+?)(\[(\d+)\])?$} $name -> base - index
  if {[dict exists $bank_widths $base]} {
    set bank [expr {$index / [dict get $bank_widths $base]}]
    if {$bank < $banks_west} {
      lappend west $name
    } else {
      lappend east $name
    }
    continue
  }
  switch -glob $base {
    coef_in_* - twid_in_* { lappend west $name }
    chain_out - twid_out - ret_in { lappend east $name }
    clk - rst_n - scan_* - advance_out - out_room - status { lappend south $name }
    default { utl::error FLW 941 "no edge planned for port $name" }
  }
}

set_io_pin_constraint -pin_names [lsort -dictionary $west] -region left:*
set_io_pin_constraint -pin_names [lsort -dictionary $east] -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Kept by the later pin placement step
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
