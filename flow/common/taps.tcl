# TAPS
# A tap every 25 um in each row keeps every cell well inside the kit's 30 um
# rule. The rows are cut around the macros by the halo, and the row ends
# beside them get end caps.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] \
  -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]
