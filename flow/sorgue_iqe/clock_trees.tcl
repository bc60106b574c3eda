# Core clock distribution
source flow/lib/clock_trunk.tcl

# Floorplan objects
# Every point of the trunk follows from the partitions' outlines, the rows and the core clock pin.
foreach index {0 1 2 3} {
  set box [[$block_db findInst u_channel$index] getBBox]
  set partition($index) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lassign $partition(0) - - channel0_right channel0_top
lassign $partition(1) channel1_left channel1_bottom - -
lassign $partition(3) - channel3_bottom - -
set core_left [microns [[$block_db getCoreArea] xMin]]
set row_height [microns [[[lindex [$block_db getRows] 0] getSite] getHeight]]

# Find the region's right edge, where the rows above the band end
set region_right 0
foreach row [$block_db getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] > $channel3_bottom} {
    set region_right [expr {max($region_right, [microns [$box xMax]])}]
  }
}

# Trunk points
# The stretch runs along the middle of the channel between channels 0 and 3. The centre stands four rows up the
# channel between channel 3 and the region, clear of the crowded mouth of the channel between channels 0 and 1.
set stretch_y [expr {($channel0_top + $channel3_bottom) / 2}]
set centre_x [expr {($channel0_right + $channel1_left) / 2}]
set centre_y [expr {$channel3_bottom + $halo + 4 * $row_height}]
set root_point [list [expr {$core_left + 2.0}] $stretch_y]
set repeater_point [list [expr {($core_left + $centre_x) / 2}] $stretch_y]
set bottom_point [list $centre_x [expr {$channel1_bottom / 2}]]
set band_point [list [expr {$region_right - 20.0}] [expr {($channel0_top + $channel3_bottom) / 2}]]
puts [format "clock trunk: centre %.1f %.1f, band driver %.1f %.1f, bottom driver %.1f %.1f" $centre_x $centre_y \
  {*}$band_point {*}$bottom_point]

# Group each core clock sink by place
# Below the partitions: the bottom band. In the band right of the region: channel 2's port. Every other sink hangs on
# the region's tap beside the centre.
proc sink_group {x y} {
  if {$y < $::channel1_bottom} {
    return bottom
  }
  if {$x > $::region_right && $y < $::channel3_bottom} {
    return port2
  }
  return region
}

# Take the memory clock pins off, then read the core clock's sinks
set core_net [[$block_db findBTerm core_clk] getNet]
set partition_pins {}
set gates {}
dict set group_pins region {}
dict set group_pins bottom {}
dict set group_pins port2 {}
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
puts "clock trunk: [llength $partition_pins] partition pins, [llength $gates] clock gates, region\
  [llength [dict get $group_pins region]], bottom [llength [dict get $group_pins bottom]],\
  port2 [llength [dict get $group_pins port2]] sinks"

# Build each gate's subtree first, alone, with the gate at the centre of its registers
build_gate_trees $gates

# Lay the stretch from the pin to the centre
set trunk_cells {}
set trunk_nets {}
set root_net [trunk_cell clock_root $trunk_buffer $root_point $core_net]
set centre_net [trunk_cell clock_repeater $trunk_buffer $repeater_point $root_net]

# Put the branch heads in the centre's rows, one row each
set head_cell [dict create]
set head_net [dict create]
set row 0
foreach branch {region feed01 feed3 feed2 bottom port2} {
  add_head $branch [list $centre_x [expr {$centre_y + $row * $row_height}]] $centre_net
  incr row
}

# Drive the bottom band's tap from the foot of the drop, and channel 2's port's from the east end of the band
set bottom_tap [trunk_cell clock_bottom_driver $trunk_buffer $bottom_point [dict get $head_net bottom]]
set port2_tap [trunk_cell clock_port2_driver $trunk_buffer $band_point [dict get $head_net port2]]
set taps [dict create region [dict get $head_net region] bottom $bottom_tap port2 $port2_tap]

# Move the sinks onto their taps and the partition pins onto their feeds
dict for {group pins} $group_pins {
  foreach pin $pins {
    $pin disconnect
    $pin connect [dict get $taps $group]
  }
}
# Channel 2's feed takes a repeater at the east end of the band, halfway along its 1,580 um
set feed_nets [dict create feed01 [dict get $head_net feed01] feed3 [dict get $head_net feed3] \
  feed2 [trunk_cell clock_feed2_repeater $trunk_buffer $band_point [dict get $head_net feed2]]]
set feed_pins [dict create]
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  set feed [dict get {u_channel0 feed01 u_channel1 feed01 u_channel2 feed2 u_channel3 feed3} $name]
  $pin disconnect
  $pin connect [dict get $feed_nets $feed]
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
# much earlier than the free registers beside it, on the same tree. The sample clock's tree is built in a call of
# its own: built together, the tree builder made room for its cells around channel 2's port by moving reset
# buffers 900 um away.
set tap_branches {region bottom port2}
clock_tree_synthesis -clk_nets [lmap net [dict values $taps] {$net getName}] -buf_list $tree_buffers \
  -root_buf $root_buffer -no_inverters -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -max_slew $clock_slew -max_skew $clock_skew

# Give the sample clock a tap for each partition's sample registers, and build its tree
build_sample_trees

set ::clock_tree_built 1
read_modes
set core_arrival [pad_branches core_clk [concat $tap_branches {feed01 feed3 feed2}]]
set sample_arrival [pad_branches sample_clk {sample0 sample1 sample2 sample3}]
puts [format "clock trunk: core_clk at %.3f ns, sample_clk at %.3f ns" $core_arrival $sample_arrival]

# Hold the trunk and its pads as built
hold_trunk
