# ----------------------------------------------------------------------------
# grid_picture.tcl  Close-up of the top grid on the centre line
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# M6 and M7 supply straps with their V6 arrays, around the slices' centre
# line; signal wires and the upper layers hidden
save_image -resolution 0.005 \
  -area $::env(PICTURE_AREA) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/V7 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/V5 false} \
  $::env(PICTURE_PNG)
