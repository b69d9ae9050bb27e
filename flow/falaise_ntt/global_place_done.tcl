# AFTER GLOBAL PLACEMENT
# Bus repeaters first, then the top's own scan chains, stitched by location
# like the partitions' through the repeaters' final neighbourhood and then
# ordered again for the top's floorplan.
set top_dir [file dirname [info script]]
source $top_dir/bus_repeaters.tcl
source $top_dir/../common/scan_stitch.tcl
source $top_dir/scan_order.tcl
