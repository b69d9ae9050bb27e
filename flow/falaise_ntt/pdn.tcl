# POWER GRID
# M8 and M9 carry a mesh fed from the bump rows. The partitions' M6 pins are
# joined by M7 straps over each partition. The banks' M4 rails and the
# standard-cell rails are reached by M5 straps, which single-cut via stacks
# join to M8. No M6 strap is drawn anywhere: M6 is the only west-to-east
# signal layer over the field.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH
# Straps of one net stand 6.25 um apart, the two nets interleaved, so
# that every bump pad (16 um, on a 50 um column) covers three of its own
# net's M9 straps. TOP_BUMP_X is the centre of the first bump column; the
# offset places strap centres, VDD first and VSS a half pitch east.
set mesh_pitch 6.25
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m9_offset [expr {fmod($::env(TOP_BUMP_X) - $mesh_pitch / 4, $mesh_pitch)}]

# M9 carries the current from the bump rows to the strips north and south
# of them, the last VDD row being 41 um from the north edge. At 1.6 um the
# drop there read 2.76% over the stage pairs. The deck allows M9 up to
# 2 um wide, with 1 um between wide straps.
set m9_width 1.95
set m9_spacing [expr {$mesh_pitch / 2 - $m9_width}]

# The strips beside the banks' pin edges get no M5 strap, so that the bank
# pins keep their M4 and M5 access. Temporary M5 obstructions steer the
# grid around them, and pdn_done.tcl removes them once it is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_BANK_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  set strip [expr {round($::env(TOP_PIN_STRIP) * $dbu)}]
  odb::dbObstruction_create $block $m5 [expr {$pin_x - $strip}] [$box yMin] [expr {$pin_x + $strip}] [$box yMax]
}

# The channels get no M5 strap below or above a partition's edge pins,
# because a strap beside a pin closes its M5 track, and the router then
# dropped onto the pin from M6 inside the partition's obstruction.
set partition_boxes {}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $::env(TOP_STAGE_MASTER) $::env(TOP_ENTRY_MASTER)]} {
    continue
  }
  set box [$inst getBBox]
  lappend partition_boxes $box
  foreach edge {south north} {
    set edge_y [expr {$edge eq "south" ? [$box yMin] : [$box yMax]}]
    set pins_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin yMin] == $edge_y || [$pin yMax] == $edge_y} {
        lappend pins_x [$pin xMin] [$pin xMax]
      }
    }
    if {[llength $pins_x] == 0} {
      continue
    }
    set pins_x [lsort -integer $pins_x]
    set strip [expr {round($::env(TOP_PIN_STRIP) * $dbu)}]
    set channel [expr {$edge eq "south" ? [list [$die yMin] $edge_y] : [list $edge_y [$die yMax]]}]
    odb::dbObstruction_create $block $m5 [expr {[lindex $pins_x 0] - $strip}] [lindex $channel 0] \
      [expr {[lindex $pins_x end] + $strip}] [lindex $channel 1]
  }
}

# M8 straps clear of the partitions' south and north edges. A partition's
# M7 straps reach the first M8 strap of their net, and where that strap
# crossed the edge they ran into the channel, where the via stacks of the
# channel's M5 straps put their V7 cuts 0.044 um from the strap's own (12
# cut faults below stage pair 0). The M8 straps are therefore set where
# both edges fall in the gaps between them, as far from a strap as the
# pitch allows. M8 feeds no bump, so its offset is free.
set half_pitch [expr {$mesh_pitch / 2}]
set best_margin -1
foreach box $partition_boxes {
  lappend edges [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set edges [lsort -unique -real $edges]
for {set step 0} {$step < 3125} {incr step} {
  set centre [expr {$step * $half_pitch / 3125}]
  set margin 1e9
  foreach edge $edges {
    set phase [expr {fmod($edge - $centre + 100 * $half_pitch, $half_pitch)}]
    set margin [expr {min($margin, $phase - $mesh_width / 2, $half_pitch - $mesh_width / 2 - $phase)}]
  }
  if {$margin > $best_margin} {
    set best_margin $margin
    set m8_offset [expr {round($centre * 1000) / 1000.0}]
  }
}
if {$best_margin < 0.1} {
  utl::error FLW 972 "no M8 offset keeps the straps 0.1 um clear of the partitions' edges"
}
puts [format "grid: M8 straps from %.3f um, %.3f um clear of the partitions' edges" $m8_offset $best_margin]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.28 -pitch 4.8 -offset 0.6
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $mesh_pitch -offset [expr {$m9_offset + ($mesh_width - $m9_width) / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# A single cut a layer keeps each stack's M6 pad small, so that it takes
# at most two M6 tracks at the y of an M8 strap.
add_pdn_connect -grid top -layers {M5 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The partitions' M7 straps end at their edges. Drawn over the edges, they
# met the M8 straps beside the partitions, where the field's via stacks
# stand too, and left 36 V7 cut faults after detailed routing.
define_pdn_grid -macro -cells [list $::env(TOP_STAGE_MASTER) $::env(TOP_ENTRY_MASTER)] -name partitions \
  -starts_with POWER
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 4.256 -pitch 9.6 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

# BANKS
define_pdn_grid -macro -cells $::env(TOP_BANK_MASTER) -name banks -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}
