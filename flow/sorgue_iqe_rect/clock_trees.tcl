# Core clock distribution of the rectangle
source flow/lib/clock_trunk.tcl

# Floorplan objects
# Every point of the trunk follows from the partitions' outlines, the rows and the core clock pin.
foreach index {0 1 2 3} {
  set box [[$block_db findInst u_channel$index] getBBox]
  set partition($index) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lassign $partition(0) - lower_bottom column_left arm_bottom
lassign $partition(1) column_right - - -
lassign $partition(3) - arm_top - -
set core_left [microns [[$block_db getCoreArea] xMin]]
set core_right [microns [[$block_db getCoreArea] xMax]]
set row_height [microns [[[lindex [$block_db getRows] 0] getSite] getHeight]]

# Find the arm's band of rows under the memories' pins
# The memories fill the arm's upper part, so the stretch from the pin and the arm's drivers stand in the rows
# between the memories' lower edges and the lower partitions.
set memory_bottom 1e9
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne "iqe_channel"} {
    set memory_bottom [expr {min($memory_bottom, [microns [[$inst getBBox] yMin]])}]
  }
}
set stretch_y [expr {($arm_bottom + $memory_bottom) / 2}]

# Trunk points
# The stretch runs from the pin along the arm's band to the centre at the crossing of the column and the arm. Each
# half of the arm has a driver halfway along it, and the bottom band one at the foot of the column.
set centre_x [expr {($column_left + $column_right) / 2}]
set centre_y [expr {($arm_bottom + $arm_top) / 2}]
set root_point [list [expr {$core_left + 2.0}] $stretch_y]
set repeater_point [list [expr {($core_left + $column_left) / 2}] $stretch_y]
set arm_left_point [list [expr {($core_left + $column_left) / 2}] [expr {$stretch_y + $row_height}]]
set arm_right_point [list [expr {($column_right + $core_right) / 2}] $stretch_y]
set bottom_point [list $centre_x [expr {$lower_bottom / 2}]]
puts [format "clock trunk: centre %.1f %.1f, stretch at %.1f, arm drivers at %.1f and %.1f, bottom driver %.1f %.1f" \
  $centre_x $centre_y $stretch_y [lindex $arm_left_point 0] [lindex $arm_right_point 0] {*}$bottom_point]

# Group each core clock sink by place
# The column takes every sink between the partitions, over the whole height. The bottom band beside the column and
# the two halves of the arm, with the margin above the upper pair, each have a tap of their own.
proc sink_group {x y} {
  if {$x >= $::column_left && $x <= $::column_right} {
    return column
  }
  if {$y < $::lower_bottom} {
    return bottom
  }
  if {$x < $::column_left} {
    return arm_left
  }
  return arm_right
}

# Read the core clock's sinks
set core_net [[$block_db findBTerm core_clk] getNet]
set partition_pins {}
set gates {}
set group_pins [dict create column {} arm_left {} arm_right {} bottom {}]
foreach pin [$core_net getITerms] {
  if {![$pin isInputSignal]} continue
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "iqe_channel"} {
    lappend partition_pins $pin
    continue
  }
  if {$master eq $gate_cell} {
    lappend gates $inst
  }
  lassign [$pin getAvgXY] found x y
  dict lappend group_pins [sink_group [microns $x] [microns $y]] $pin
}
puts "clock trunk: [llength $partition_pins] partition pins, [llength $gates] clock gates,\
  [join [lmap {group pins} $group_pins {format "%s %d" $group [llength $pins]}] {, }] sinks"

# Build each gate's subtree first, alone, with the gate at the centre of its registers
build_gate_trees $gates

# Lay the stretch from the pin to the centre
set trunk_cells {}
set trunk_nets {}
set root_net [trunk_cell clock_root $trunk_buffer $root_point $core_net]
set centre_net [trunk_cell clock_repeater $trunk_buffer $repeater_point $root_net]

# Put the branch heads in the centre's rows, one row each
# The groups without sinks get no branch.
set head_cell [dict create]
set head_net [dict create]
set branches {column feed01 feed23}
foreach group {arm_left arm_right bottom} {
  if {[llength [dict get $group_pins $group]]} {
    lappend branches $group
  }
}
set row 0
foreach branch $branches {
  add_head $branch [list $centre_x [expr {$centre_y + $row * $row_height}]] $centre_net
  incr row
}

# Drive the arm's and the bottom band's taps from their points
set taps [dict create column [dict get $head_net column]]
set points [dict create arm_left $arm_left_point arm_right $arm_right_point bottom $bottom_point]
foreach group {arm_left arm_right bottom} {
  if {$group in $branches} {
    dict set taps $group [trunk_cell clock_${group}_driver $trunk_buffer [dict get $points $group] \
      [dict get $head_net $group]]
  }
}

# Move the sinks onto their taps and the partition pins onto their feeds
# The lower pair's pins face each other across the column, as do the upper pair's, so one feed serves each pair.
dict for {group pins} $group_pins {
  foreach pin $pins {
    $pin disconnect
    $pin connect [dict get $taps $group]
  }
}
set feed_pins [dict create]
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  set feed [dict get {u_channel0 feed01 u_channel1 feed01 u_channel2 feed23 u_channel3 feed23} $name]
  $pin disconnect
  $pin connect [dict get $head_net $feed]
  dict lappend feed_pins $feed "$name/core_clk"
}
detailed_placement
global_connect
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
keep_nets_on_layers [lmap net [trunk_nets] {$net getName}] [join $trunk_layers -]

# Build the leaf trees below the taps, then the sample clock's tree
# A gate is a sink of its tap whose insertion delay is its own and its subtree's, so the tree builder feeds it that
# much earlier than the free registers beside it, on the same tree.
set tap_branches [dict keys $taps]
clock_tree_synthesis -clk_nets [lmap net [dict values $taps] {$net getName}] -buf_list $tree_buffers \
  -root_buf $root_buffer -no_inverters -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -max_slew $clock_slew -max_skew $clock_skew

# Give the sample clock a tap for each partition's sample registers, and build its tree
build_sample_trees

# Pad the branches of each clock to its latest
set ::clock_tree_built 1
read_modes
set core_arrival [pad_branches core_clk [concat $tap_branches {feed01 feed23}]]
set sample_arrival [pad_branches sample_clk {sample0 sample1 sample2 sample3}]
puts [format "clock trunk: core_clk at %.3f ns, sample_clk at %.3f ns" $core_arrival $sample_arrival]

# Hold the trunk and its pads as built
hold_trunk
