# Layout picture
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, partitions and memories without the supply grid
# A routed layout shows the signal wires of one layer, such as those that TopMetal1 carries over the partitions.
# With PICTURE_SUPPLY set it shows that layer's supply wires instead, and PICTURE_AREA (x0 y0 x1 y1 in um) draws
# one area alone.
if {[info exists ::env(PICTURE_SUPPLY)]} {
  set options {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}
} else {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Clock false}}
}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
if {[info exists ::env(PICTURE_LAYER)]} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {$layer ni $::env(PICTURE_LAYER)} {
      lappend options -display_option [list Layers/$layer false]
    }
  }
} else {
  lappend options -display_option {Nets/Signal false}
}
save_image -width 900 {*}$options $::env(PICTURE_PNG)
