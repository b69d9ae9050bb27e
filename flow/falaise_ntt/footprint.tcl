# MACRO PLACEMENT
# Banks, entry and stage pairs go to the slots of the field plan and are
# fixed, so the macro placer that follows has nothing left to move. The
# pins follow, since the scan pins line up with the partitions' own.

source [file join [file dirname [info script]] field.tcl]

foreach slot $slots {
  lassign $slot inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
place_macro -macro_name [$entry getName] -location [list $entry_x $field_y] -orientation R0 -exact
foreach inst $stage_pairs x $stage_x {
  place_macro -macro_name [$inst getName] -location [list $x $field_y] -orientation R0 -exact
}
foreach inst [concat $banks $stage_pairs [list $entry]] {
  $inst setPlacementStatus FIRM
}

source [file join [file dirname [info script]] pins.tcl]
