# AREA OF ONE SAVED STAGE
# Prints one line of figures for the database in STAGE_DB. Standard cells
# leave out taps, fill and decap. Utilization is that of the partitions'
# floorplans: standard cells over the rows' box less a macro column as wide
# as the widest macro and its halo (MACRO_HALO_X). At the top, where the
# macros stand in a field, it is standard cells over the rows' box less the
# macros' own area.

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "handoff_area: no design in $::env(STAGE_DB)"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CELLS
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    set width [expr {[$master getWidth] / $dbu}]
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
      set width [expr {[$master getHeight] / $dbu}]
    }
    set macro_width [expr {max($macro_width, $width)}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# A synthesized netlist has no rows yet, so its outline is left blank.
set rows [$block getRows]
set core -
set die -
set core_area -
set utilization -
if {[llength $rows]} {
  set box [[lindex $rows 0] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set core_width [expr {($x1 - $x0) / $dbu}]
  set core_height [expr {($y1 - $y0) / $dbu}]
  set core [format "%.3fx%.3f" $core_width $core_height]
  set core_area [format %.0f [expr {$core_width * $core_height}]]
  set die_box [$block getDieArea]
  set die [format "%.3fx%.3f" [expr {[$die_box dx] / $dbu}] [expr {[$die_box dy] / $dbu}]]
  if {$::env(MACRO_FIELD)} {
    set logic [expr {$core_width * $core_height - $macro_area}]
  } else {
    set column [expr {$macro_width > 0 ? $macro_width + $::env(MACRO_HALO_X) : 0.0}]
    set logic [expr {($core_width - $column) * $core_height}]
  }
  set utilization [format %.1f [expr {100.0 * $cell_area / $logic}]]
}

puts [format "handoff_area: %s cells %d cell_area %.0f macros %d macro_area %.0f core %s core_area %s die %s utilization %s" \
  [file tail $::env(STAGE_DB)] $cells $cell_area $macros $macro_area $core $core_area $die $utilization]
