# GLOBAL ROUTE OF THE PLACED TOP
# Reads the placed database, routes it globally with the flow's layers and
# adjustments, and writes the guides and the congestion report that
# scripts/bus_tracks.py reads against the bus plan.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(STAGE_DB)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(OUT_DIR)/congestion.rpt
write_guides $::env(OUT_DIR)/route.guide
write_db $::env(OUT_DIR)/grt.odb
write_def $::env(OUT_DIR)/grt.def
