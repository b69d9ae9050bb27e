# OUTLINE
# Sourced before the floorplan is made. Every partition is a slice as tall as
# the scratchpad field. Its width is the macro column (if any) plus the area
# that the standard cells need at the level's starting utilization, with
# every flop counted at the size of its scan twin, since the flops are swapped
# right after this step.

# The stock floorplan step repairs timing on the netlist before placement,
# before any other step has set the dont_use list. Set it here, so that it
# keeps to the same cells as the later steps.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set cell_area 0.0
set scan_area 0.0
set flop_count 0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {max($macro_width, [$master getWidth] / double($dbu))}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set twin [$db findMaster SDFHx${size}_$suffix]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
}

set height $::env(SLICE_HEIGHT)
set margin $::env(SLICE_MARGIN)
set utilization $::env(SLICE_UTILIZATION)

# The macro column takes its width and one halo on the logic side.
set column_width 0.0
if {$macro_width > 0} {
  set column_width [expr {$macro_width + [lindex $::env(MACRO_PLACE_HALO) 0]}]
}

set rows [expr {int(floor(($height - 2 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set logic_width [expr {($cell_area + $scan_area) / ($utilization * $core_height)}]
set sites [expr {int(ceil(($column_width + $logic_width) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

set core_y [expr {$margin + floor(($height - 2 * $margin - $core_height) / 2 / $row_height) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $core_y [expr {$margin + $core_width}] [expr {$core_y + $core_height}]]

# FIGURES
set figures [list \
  "standard cells (synthesis)  [format %.1f $cell_area] um2" \
  "flops swapped to scan       $flop_count" \
  "scan growth                 [format %.1f $scan_area] um2" \
  "macros                      [format %.1f $macro_area] um2" \
  "macro column                [format %.2f $column_width] um" \
  "utilization target          $utilization" \
  "core                        [format %.3f $core_width] x [format %.3f $core_height] um ($sites sites, $rows rows)" \
  "die                         [format %.3f $die_width] x $height um" \
  "die area                    $::env(DIE_AREA)" \
  "core area                   $::env(CORE_AREA)"]
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach line $figures {
  puts "outline: $line"
  puts $report $line
}
close $report
