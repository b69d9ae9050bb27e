# CHANNEL BLOCKAGES
# Sourced at the macro placement step, which has nothing left to move.

source [file join [file dirname [info script]] field.tcl]

# The channels beside and between the stage pairs carry the twiddle bus up
# to each pair's west edge and the chain across, and need no cells of the
# top, so global placement keeps out of them. The legalizer and repair may
# still use them.
set stage_zone_x0 [expr {[lindex $stage_x 0] - $channel}]
foreach x $stage_x {
  set x1 [expr {$x + $stage_width}]
  create_blockage -region [list $stage_zone_x0 0 $x $die_height] -soft
  set stage_zone_x0 $x1
}
create_blockage -region [list [lindex $stage_x 0] 0 $stage_zone_x0 $field_y] -soft
create_blockage -region [list [lindex $stage_x 0] [expr {$field_y + $field_height}] $stage_zone_x0 $die_height] -soft
