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
# offsets place strap centres, VDD first and VSS a half pitch east.
set mesh_pitch 6.25
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m9_offset [expr {fmod($::env(TOP_BUMP_X) - $mesh_pitch / 4, $mesh_pitch)}]
set m8_offset [expr {fmod($::env(TOP_BUMP_Y) - $mesh_pitch / 4, $mesh_pitch)}]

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
# Nor do they get one under the ends of the partitions' M7 straps, which
# reach the first M8 strap of their net across the edge: the stacks of an
# M5 strap there put their V7 cuts against the M7 strap's own.
set partition_strap_offset 2.0
set partition_strap_width 0.544
set partition_strap_spacing 4.256
set partition_strap_pitch [expr {2 * ($partition_strap_width + $partition_strap_spacing)}]
set strap_end [expr {round(($mesh_width + 0.4) * $dbu)}]
set strap_margin [expr {round(0.5 * $dbu)}]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $::env(TOP_STAGE_MASTER) $::env(TOP_ENTRY_MASTER)]} {
    continue
  }
  set box [$inst getBBox]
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
    set channel [expr {$edge eq "south" ? [list [$die yMin] $edge_y] : [list $edge_y [$die yMax]]}]
    if {[llength $pins_x] > 0} {
      set pins_x [lsort -integer $pins_x]
      set strip [expr {round($::env(TOP_PIN_STRIP) * $dbu)}]
      odb::dbObstruction_create $block $m5 [expr {[lindex $pins_x 0] - $strip}] [lindex $channel 0] \
        [expr {[lindex $pins_x end] + $strip}] [lindex $channel 1]
    }
    set band [expr {$edge eq "south" ? [list [expr {$edge_y - $strap_end}] $edge_y] : [list $edge_y [expr {$edge_y + $strap_end}]]}]
    set half_width [expr {round($partition_strap_width * $dbu / 2) + $strap_margin}]
    for {set x [expr {[$box xMin] + round($partition_strap_offset * $dbu)}]} {$x < [$box xMax]} {incr x [expr {round($partition_strap_pitch * $dbu / 2)}]} {
      odb::dbObstruction_create $block $m5 [expr {$x - $half_width}] [lindex $band 0] [expr {$x + $half_width}] [lindex $band 1]
    }
  }
}

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.28 -pitch 4.8 -offset 0.6
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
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
add_pdn_stripe -grid partitions -layer M7 -width $partition_strap_width -spacing $partition_strap_spacing \
  -pitch $partition_strap_pitch -offset $partition_strap_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

# BANKS
define_pdn_grid -macro -cells $::env(TOP_BANK_MASTER) -name banks -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}
