# PICTURE OF A ROUTED LAYOUT
# Macros, cells, pins and signal wiring, drawn small enough for the
# documents. The viewer hides nothing without a display, so the supply
# wiring is left out of a copy of the DEF before it is read.
#   LEFS=... DEF=... IMAGE=....png [IMAGE_RESOLUTION=um per pixel] openroad image_routed.tcl
# Without IMAGE_RESOLUTION the picture is 1,000 pixels wide.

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
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
} else {
  save_image -width 1000 $::env(IMAGE)
}
