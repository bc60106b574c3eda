# Layout picture from a DEF
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros without the supply grid, and the signal wires only
# when asked for
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] $::env(PICTURE_PNG)
