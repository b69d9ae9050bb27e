# EXTRACTION BY THE OPEN EXTRACTOR
# Run in OpenROAD (EXTRACT_EXE) on a DEF of the routed layout, as sign-off
# extracts: OpenRCX with the platform's rules and each cut at the
# platform's via resistance. Writes one SPEF, which the flow's timing reads.
#   EXTRACT_LEFS  technology LEF first, then the cells' and macros' LEFs
#   EXTRACT_DEF   the layout
#   EXTRACT_SPEF  the parasitics to write
#   RCX_RULES     the extraction rules
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The platform's setRC.tcl gives the vias in kilo-ohms, the unit of its
# parasitic estimates; the extractor reads a cut layer's resistance in ohms.
set tech [ord::get_db_tech]
set file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set vias 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
    [$tech findLayer $name] setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
close $file
if {$vias == 0} {
  puts stderr "open_extract: no via resistance found in setRC.tcl"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
  puts stderr "open_extract: no parasitics written"
  exit 1
}
