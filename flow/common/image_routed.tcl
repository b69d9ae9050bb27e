# PICTURE OF A ROUTED LAYOUT
# Macros, cells, pins and signal wiring, drawn small enough for the
# documents. The viewer hides nothing without a display, so the supply
# wiring is left out of a copy of the DEF before it is read.
#   LEFS=... DEF=... IMAGE=....png openroad image_routed.tcl
# Optional:
#   IMAGE_RESOLUTION  um a pixel; without it the picture is 1,000 pixels wide
#   IMAGE_NO_FILL=1   fill, decap and tap cells left out, so that the logic's
#                     cells and the gaps between them show (fill covers the
#                     whole core of a final layout)
#   IMAGE_NO_WIRES=1  signal and clock wiring left out too: cells, macros
#                     and pins only

set in [open $::env(DEF)]
set text [read $in]
close $in
regsub -all "\nSPECIALNETS \[0-9\]+ ;.*?\nEND SPECIALNETS" $text "\nSPECIALNETS 0 ;\nEND SPECIALNETS" text
set copy [file rootname $::env(IMAGE)].def
set out [open $copy w]
puts -nonewline $out $text
close $out

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $copy
file delete $copy

if {[info exists ::env(IMAGE_NO_FILL)] && $::env(IMAGE_NO_FILL)} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "image_routed: $removed fill, decap and tap cells left out"
}
set options {}
if {[info exists ::env(IMAGE_NO_WIRES)] && $::env(IMAGE_NO_WIRES)} {
  lappend options -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false}
}
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE)
} else {
  save_image -width 1000 {*}$options $::env(IMAGE)
}
