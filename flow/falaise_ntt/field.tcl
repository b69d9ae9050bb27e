# FIELD PLAN
# Sourced by the outline and macro placement steps. Every position follows
# from the masters' sizes, so the outline tracks the partitions' abstracts.
# Columns from west to east: west edge column, west half-field (four bank
# pairs), entry slice between two channels, east half-field, one channel,
# stage pairs 0 to 3 with a channel between neighbours, east edge column.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# The site comes from the rows once they exist, since the placement steps
# no longer see PLACE_SITE.
if {[llength [$block getRows]]} {
  set site [[lindex [$block getRows] 0] getSite]
} else {
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      break
    }
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set channel $::env(TOP_CHANNEL)

# Macro origins sit on the M4/M5 pitch, so the banks' M4 pins and the
# partitions' M4 and M5 pins land on the top's tracks. Banks that would
# abut stand at least 0.072 um apart, the M4 spacing of wide metal,
# because each bank's M4 obstruction covers the whole macro; abutting
# rows and pairs left 41 spacing faults after detailed routing.
set pin_grid 0.048
set bank_gap 0.072

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# MACROS BY MASTER
set banks {}
set stage_pairs {}
set entries {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TOP_BANK_MASTER)} {
    lappend banks [list [$inst getName] $inst]
  } elseif {$master eq $::env(TOP_STAGE_MASTER)} {
    lappend stage_pairs [list [$inst getName] $inst]
  } elseif {$master eq $::env(TOP_ENTRY_MASTER)} {
    lappend entries [list [$inst getName] $inst]
  }
}
set banks [lmap item [lsort -dictionary -index 0 $banks] {lindex $item 1}]
set stage_pairs [lmap item [lsort -dictionary -index 0 $stage_pairs] {lindex $item 1}]
set entries [lmap item $entries {lindex $item 1}]
if {[llength $banks] != 32 || [llength $stage_pairs] != 4 || [llength $entries] != 1} {
  utl::error FLW 950 "field plan needs 32 banks, 4 stage pairs and 1 entry, found\
    [llength $banks], [llength $stage_pairs] and [llength $entries]"
}
set entry [lindex $entries 0]

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size [lindex $stage_pairs 0]] stage_width stage_height
lassign [master_size $entry] entry_width entry_height
# HEIGHT
# The south channel ends on the pin grid, the die on a whole row, and both
# channels stay within the channel width above the partitions, which are
# as tall as the two bank rows. The north row is mirrored, so its
# pins land on the M4 tracks (offset 0.012 um) only where the row's origin
# plus the bank height mirrors the south row's origin about a track: the
# north row starts up to one pitch above the south row's top for this.
set field_y [snap_down $channel $pin_grid]
set track_offset 0.012
set north_y [expr {$field_y + $bank_height + $bank_gap}]
set phase [expr {$north_y + $bank_height + $field_y - 2 * $track_offset}]
set north_y [expr {$north_y + [snap_up $phase $pin_grid] - $phase}]
set field_height [expr {$north_y + $bank_height - $field_y}]
if {abs($stage_height - 2 * $bank_height) > 0.01 || abs($entry_height - 2 * $bank_height) > 0.01} {
  utl::warn FLW 951 "partitions are $stage_height and $entry_height um tall, the bank rows [expr {2 * $bank_height}] um"
}
set die_height [snap_down [expr {$field_y + 2 * $bank_height + $channel}] $row_height]
set north_channel [expr {$die_height - $field_y - $field_height}]

# COLUMNS
# Slots of the bank pairs, counted outward from the entry: bank index
# 16h + 4p + 2r + s sits in half h (0 west, 1 east), pair p, row r (0 south,
# 1 north) and side s (0 the pair's west bank, 1 its east bank).
set slots {}
set x $channel
set west_pairs {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west_bank_x [snap_up [expr {$x + ($pair > 0 ? $bank_gap : 0)}] $pin_grid]
  set east_bank_x [snap_down [expr {$west_bank_x + $bank_width + $channel}] $pin_grid]
  lappend west_pairs [list $west_bank_x $east_bank_x]
  set x [expr {$east_bank_x + $bank_width}]
}
set west_field_end $x
set entry_x [snap_down [expr {$x + $channel}] $pin_grid]
set x [expr {$entry_x + $entry_width}]
set east_field_x [snap_down [expr {$x + $channel}] $pin_grid]
set x $east_field_x
set east_pairs {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west_bank_x [snap_up [expr {$x + ($pair > 0 ? $bank_gap : 0)}] $pin_grid]
  set east_bank_x [snap_down [expr {$west_bank_x + $bank_width + $channel}] $pin_grid]
  lappend east_pairs [list $west_bank_x $east_bank_x]
  set x [expr {$east_bank_x + $bank_width}]
}
set east_field_end $x
set stage_x {}
set x [expr {$x + $channel}]
foreach inst $stage_pairs {
  set x [snap_down $x $pin_grid]
  lappend stage_x $x
  set x [expr {$x + $stage_width + $channel}]
}
set die_width [snap_down $x $site_width]

# Pairs are listed west to east; slot p counts outward from the entry.
set pair_x [list [lreverse $west_pairs] $east_pairs]
for {set bank 0} {$bank < 32} {incr bank} {
  set half [expr {$bank / 16}]
  set pair [expr {($bank / 4) % 4}]
  set row [expr {($bank / 2) % 2}]
  set side [expr {$bank % 2}]
  set bank_x [lindex $pair_x $half $pair $side]
  # Pins face the pair channel, and the address pins the field's centre line.
  if {$row == 0} {
    set y $field_y
    set orient [expr {$side == 0 ? "MY" : "R0"}]
  } else {
    set y $north_y
    set orient [expr {$side == 0 ? "R180" : "MX"}]
  }
  lappend slots [list [lindex $banks $bank] $bank_x $y $orient]
}

# Pair channels, west to east, as {x0 y0 x1 y1}
set pair_channels {}
foreach pair [concat $west_pairs $east_pairs] {
  lassign $pair west_bank_x east_bank_x
  lappend pair_channels [list [expr {$west_bank_x + $bank_width}] $field_y $east_bank_x [expr {$field_y + $field_height}]]
}
