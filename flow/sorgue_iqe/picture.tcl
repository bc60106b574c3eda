# Layout picture
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, partitions and memories without the supply grid
# A routed layout shows the signal wires of one layer, such as those that TopMetal1 carries over the partitions.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Clock false}}
if {[info exists ::env(PICTURE_LAYER)]} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ne $::env(PICTURE_LAYER)} {
      lappend options -display_option [list Layers/$layer false]
    }
  }
} else {
  lappend options -display_option {Nets/Signal false}
}
save_image -width 900 {*}$options $::env(PICTURE_PNG)
