# Layout picture from a DEF
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros without the supply grid and signal wires
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
