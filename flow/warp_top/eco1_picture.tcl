foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The patch's corner of the strip from the route session's DEF, in which only
# the patch nets have wires, over the placed cells with the supply grid hidden.
save_image -resolution 0.4 -area $::env(AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
