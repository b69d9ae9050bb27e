# LEVEL NETLIST AND PARASITICS
# Writes one level's netlist from a saved stage, and its parasitics as SPEF:
# extracted from the routed metal at 5_route and 6_final, estimated from the
# placement before that.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# Physical cells have no timing view, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */$name]]} {
      lappend physical $name
    }
  }
}
puts "flat_export: left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# PARASITICS
if {$::env(PARASITICS) eq "none"} {
  exit
}
if {$::env(PARASITICS) eq "extracted"} {
  # The open extractor's parasitics, as sign-off reads them
  source [file join [file dirname [file normalize [info script]]] .. flow common extraction.tcl]
  set folder [file rootname $::env(SPEF_OUT)]_extract
  extract_layout $folder $::env(LEFS)
  file copy -force $folder/extract.spef $::env(SPEF_OUT)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
}
if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
  puts stderr "flat_export: no parasitics written to $::env(SPEF_OUT)"
  exit 1
}
