# AFTER GLOBAL PLACEMENT
# Port registers first, so that the chains are stitched through them where
# they stand.
set common [file dirname [info script]]
source $common/port_registers.tcl
source $common/scan_stitch.tcl
