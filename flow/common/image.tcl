# PICTURE
# Drawn from DEF, since this viewer cannot read the router's database. Wires
# and the grid are left out so that the cells and macros show.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 0.25 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  $::env(IMAGE)
