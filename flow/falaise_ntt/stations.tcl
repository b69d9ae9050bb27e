# FENCES
# Sourced at the macro placement step, after the scan flops are swapped in,
# so that the fenced instances are the final ones.

source [file join [file dirname [info script]] field.tcl]

# BANK-SIDE REGISTERS
# The registers that drive a bank's inputs or take its read data are found
# by connectivity (through at most one buffer or inverter) and fenced into
# the channel of the bank's pair. Only nets of a few pins count, which
# leaves out the clock, reset and scan enable. Repair and clock buffers join no group
# and stay free.
proc bank_side_registers {bank} {
  set found {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $bank} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
      } elseif {[$master isCore] && [llength [$inst getITerms]] <= 4} {
        foreach next [$inst getITerms] {
          set next_net [$next getNet]
          if {$next_net eq "NULL" || $next_net eq $net || [$next_net getSigType] ne "SIGNAL"
              || [llength [$next_net getITerms]] > 4} {
            continue
          }
          foreach far [$next_net getITerms] {
            set far_inst [$far getInst]
            if {[[$far_inst getMaster] isSequential]} {
              dict set found [$far_inst getName] $far_inst
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

set fenced 0
foreach pair_channel $pair_channels pair_index [lsearch -all $pair_channels *] {
  lassign $pair_channel x0 y0 x1 y1
  set region [odb::dbRegion_create $block bank_pair_$pair_index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region bank_pair_$pair_index]
  foreach slot $slots {
    lassign $slot bank x
    if {$x + $bank_width < $x0 - 0.01 || $x > $x1 + 0.01} {
      continue
    }
    foreach inst [bank_side_registers $bank] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr fenced
      }
    }
  }
}
puts "macro_place: $fenced bank-side registers fenced into [llength $pair_channels] pair channels"

# CHANNEL BLOCKAGES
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
