foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Placement only: cells, macros and pins, with the supply grid hidden. At
# 3.6 um a pixel a row of cells is still drawn.
save_image -resolution 3.6 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
