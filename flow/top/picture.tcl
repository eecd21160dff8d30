foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)

# Cells and macros only; the grid would hide the placement.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $::env(TOP_IMAGE)
