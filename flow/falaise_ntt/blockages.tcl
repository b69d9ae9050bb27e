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

# The channels north and south of the pairs run on to the die's east edge,
# where the chain's exit turns north into the return bus. With the corner
# open, the output buffer's entries were placed into it, and detailed
# routing stopped at 1,800 violations there (runs/top_route.rst).
create_blockage -region [list [lindex $stage_x 0] 0 $die_width $field_y] -soft
create_blockage -region [list [lindex $stage_x 0] [expr {$field_y + $field_height}] $die_width $die_height] -soft
