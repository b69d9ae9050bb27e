# PIN STRIPS
# The M5 obstructions that kept the grid off the banks' pin edges go, so
# that the router may use those tracks.

set m5 [[[ord::get_db] getTech] findLayer M5]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m5} {
    odb::dbObstruction_destroy $obstruction
  }
}
