# OUTLINE
# Sourced before the floorplan is made. The core is the whole die: the
# channels and edge columns hold the top's own cells, and the grid needs
# no ring.

source [file join [file dirname [info script]] field.tcl]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)

set figures [list \
  "bank                 [format %.3f $bank_width] x [format %.3f $bank_height] um" \
  "stage pair           [format %.3f $stage_width] x [format %.3f $stage_height] um" \
  "entry                [format %.3f $entry_width] x [format %.3f $entry_height] um" \
  "field                [format %.3f $field_y] to [format %.3f [expr {$field_y + $field_height}]] um" \
  "south channel        [format %.3f $field_y] um" \
  "north channel        [format %.3f $north_channel] um" \
  "west half-field      [format %.3f [lindex $west_pairs 0 0]] to [format %.3f $west_field_end] um" \
  "entry slice          [format %.3f $entry_x] to [format %.3f [expr {$entry_x + $entry_width}]] um" \
  "east half-field      [format %.3f $east_field_x] to [format %.3f $east_field_end] um" \
  "stage pairs          [join [lmap x $stage_x {format %.3f $x}] {, }] um" \
  "die                  [format %.3f $die_width] x [format %.3f $die_height] um"]
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach line $figures {
  puts "outline: $line"
  puts $report $line
}
close $report
