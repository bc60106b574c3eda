# Top-level floorplan of the rectangle

# Sizes of the partition and of the estimate and tap memories
set db [ord::get_db]
set channel [$db findMaster iqe_channel]
set channel_width [ord::dbu_to_microns [$channel getWidth]]
set channel_height [ord::dbu_to_microns [$channel getHeight]]
set memory [$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set memory_width [ord::dbu_to_microns [$memory getWidth]]
set memory_height [ord::dbu_to_microns [$memory getHeight]]
set row_height 3.78

proc snap_up {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc snap_down {value step} {
  expr {round(floor($value / $step + 1e-6)) * $step}
}

# Margins
# The bottom band holds the lower partitions' sample registers under their pins and the port buffers, as in the L.
# The top and side margins keep the outer rows and the supply rings of the neighbours apart.
set edge 19.68
set bottom_band 50.4
set halo 5.0
set memory_band 40.0
set lower_sample_rows 3
set upper_sample_rows 8

# Arm between the lower and upper partitions
# A memory with its pin band and a halo on each side, and three rows more for the wires that pass the memories along
# the arm on the layers that the memories block.
set arm [snap_up [expr {$memory_height + $memory_band + 3 * $row_height + 2 * $halo}] 0.42]

# Find the partition's TopMetal1 straps
set straps {}
set vdd_starts {}
foreach mterm [$channel getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      set start [ord::dbu_to_microns [$box xMin]]
      lappend straps [list $start [ord::dbu_to_microns [$box xMax]]]
      if {[$mterm getSigType] eq "POWER"} {
        lappend vdd_starts $start
      }
    }
  }
}
set straps [lsort -unique -real -index 0 $straps]
set vdd_starts [lsort -unique -real $vdd_starts]
set pair_pitch [expr {[lindex $vdd_starts 1] - [lindex $vdd_starts 0]}]

# The widest free gap between them repeats at the pitch of their VDD straps
set gaps {}
set previous_end 0
foreach strap $straps {
  lassign $strap start end
  lappend gaps [list [expr {$start - $previous_end}] $previous_end]
  set previous_end [expr {max($previous_end, $end)}]
}
set widest [tcl::mathfunc::max {*}[lmap gap $gaps {lindex $gap 0}]]
foreach gap $gaps {
  if {[lindex $gap 0] > 0.99 * $widest} {
    set gap_start [lindex $gap 1]
    break
  }
}
puts "floorplan: partition straps at a pitch of $pair_pitch um, free gaps of $widest um"

# Column between the left and right partitions
# The column takes the width that the area bound leaves, the outline being no larger than the L's, its bounding box
# of 3,755.52 x 1,947.96 um less the notch's quarter, and at most one pitch less. The top level's TopMetal1 pairs,
# 8 um straps 4 um apart, stand 2 um into each free gap of the unmirrored partitions and continue at that pitch over
# the column and the arm. The column is narrowed until they also fall 2 um or more inside the free gaps of the
# mirrored partitions, so that no pair over the arm or the bottom band meets a strap of the other net.
set tm1_width 8.0
set tm1_spacing 4.0
set pair_width [expr {2 * $tm1_width + $tm1_spacing}]
set area_bound [expr {0.75 * 3755.52 * 1947.96}]
set height [expr {$bottom_band + 2 * $channel_height + $arm + $edge}]
set column [snap_down [expr {$area_bound / $height - 2 * $edge - 2 * $channel_width}] 0.48]
set widest_column $column
while {1} {
  set pair_start [expr {$edge + $gap_start + 2.0}]
  set mirrored_gap [expr {$edge + $channel_width + $column + $channel_width - $gap_start - $widest + 2.0}]
  set into [expr {fmod($pair_start - $mirrored_gap, $pair_pitch)}]
  if {$into < 0} {
    set into [expr {$into + $pair_pitch}]
  }
  if {$into + $pair_width <= $widest - 4.0} break
  set column [expr {$column - 0.48}]
  if {$widest_column - $column > $pair_pitch} {
    error "floorplan: no column width puts the pairs in the mirrored partitions' gaps"
  }
}
puts [format "floorplan: column narrowed by %.2f um, pairs %.2f um into the mirrored gaps" \
  [expr {$widest_column - $column}] $into]
set width [expr {2 * $edge + 2 * $channel_width + $column}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite
puts [format "floorplan: outline %.2f x %.2f um, %.0f um2 of %.0f, column %.2f um, arm %.2f um" $width $height \
  [expr {$width * $height}] $area_bound $column $arm]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partitions two by two around the column and the arm
# The right pair is mirrored, so that every statistics port, on the right edge of an unmirrored partition, faces the
# column.
set left $edge
set right [expr {$edge + $channel_width + $column}]
set lower $bottom_band
set upper [expr {$bottom_band + $channel_height + $arm}]
set placements [list \
  u_channel0 [list $left $lower] R0 \
  u_channel1 [list $right $lower] MY \
  u_channel2 [list $right $upper] MY \
  u_channel3 [list $left $upper] R0]
foreach {name location orientation} $placements {
  place_macro -macro_name $name -location $location -orientation $orientation -exact
}
set column_left [expr {$left + $channel_width}]
set column_right $right
set arm_bottom [expr {$lower + $channel_height}]
set arm_top $upper
set top_block [ord::get_db_block]

# Span of a partition's pins on its edge
proc pin_span {name patterns} {
  set low 1e9
  set high -1e9
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set box [$iterm getBBox]
        set low [expr {min($low, [ord::dbu_to_microns [$box xMin]])}]
        set high [expr {max($high, [ord::dbu_to_microns [$box xMax]])}]
      }
    }
  }
  list $low $high
}

# Cells in rows beside the pins they serve
# Each cell goes in the first of the given number of rows that has room at the x of its pin, with room for a scan
# twin where it has one. Rows follow one another away from the pins, down or up by step.
proc place_in_rows {entries row_y step {rows 3}} {
  set row_ends [lrepeat $rows -1e9]
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry pin_x cell
    set master [$cell getMaster]
    if {[dict exists $::scan_twins [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set x [expr {max(0.0, round(($pin_x - $width / 2) / 0.48) * 0.48)}]
    set row [lsearch -exact [lmap row_end $row_ends {expr {$row_end <= $x}}] 1]
    if {$row < 0} {
      set row [lsearch -exact $row_ends [tcl::mathfunc::min {*}$row_ends]]
      set x [lindex $row_ends $row]
    }
    lset row_ends $row [expr {$x + $width}]
    set y [expr {$row_y + $step * $row * $::row_height}]
    $cell setOrient [expr {round($y / $::row_height) % 2 ? "MX" : "R0"}]
    $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $cell setPlacementStatus FIRM
  }
}

# Sample registers of a partition, each with the x of the partition pin that it drives
proc registers_at_pins {inst_name patterns} {
  set entries {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set matches [lmap pattern $patterns {string match $pattern $pin}]
    if {1 ni $matches || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [dict exists $::scan_twins [[[$driver getInst] getMaster] getName]]} {
        lappend entries [list [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]] [$driver getInst]]
      }
    }
  }
  puts "floorplan: [llength $entries] sample registers at the pins of $inst_name"
  return $entries
}

# Put the upper pair's sample registers in eight rows of the arm under their partitions' pins
# Eight rows keep them short along the arm, beside the memories. They are placed here to find their span, and again
# once the rows are cut, since the rows under placed cells are not cut.
set below_upper [expr {floor(($upper - $halo) / $row_height - 1) * $row_height}]
foreach name {u_channel2 u_channel3} {
  set upper_registers($name) [registers_at_pins $name {rx_i* rx_q* rx_valid}]
  place_in_rows $upper_registers($name) $below_upper -1 $upper_sample_rows
}

# Place the memories in the arm, beside the sample registers of the partition above
# Each memory faces down onto a band of rows that holds its address, data and read registers, with its top a halo
# below the partition above. The estimate memory lies left of channel 3's sample registers, towards the register
# port, and the tap memory right of channel 2's, towards the tap link.
proc register_span {entries} {
  set low 1e9
  set high -1e9
  foreach entry $entries {
    set box [[lindex $entry 1] getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box xMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box xMax]])}]
  }
  list $low $high
}
set memory_clearance 10.0
set memory_bottom [expr {$arm_top - $halo - $memory_height}]
lassign [register_span $upper_registers(u_channel3)] channel3_low channel3_high
lassign [register_span $upper_registers(u_channel2)] channel2_low channel2_high
set est_left [snap_down [expr {$channel3_low - $memory_clearance - $memory_width}] 0.48]
set tap_left [snap_up [expr {$channel2_high + $memory_clearance}] 0.48]
puts [format "floorplan: sample registers of channel 3 from %.2f to %.2f um, of channel 2 from %.2f to %.2f um" $channel3_low $channel3_high $channel2_low $channel2_high]
if {$est_left < $edge || $tap_left + $memory_width > $width - $edge} {
  error "floorplan: a memory does not fit the arm beside the sample registers"
}
foreach inst [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist" *] {
  set name [get_full_name $inst]
  if {[string match u_est_mem* $name]} {
    place_macro -macro_name $name -location [list $est_left $memory_bottom] -orientation R0
  } elseif {[string match u_tap_mem* $name]} {
    place_macro -macro_name $name -location [list $tap_left $memory_bottom] -orientation R0
  } else {
    error "floorplan: memory $name has no place"
  }
}
puts [format "floorplan: estimate memory at %.2f, tap memory at %.2f, %.2f um up" $est_left $tap_left $memory_bottom]

# Keep rows off the blocks' edges
foreach name {u_channel2 u_channel3} {
  foreach entry $upper_registers($name) {
    [lindex $entry 1] setPlacementStatus NONE
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# Put the sample registers in the rows under their partitions' pins, the lower pair's in the bottom band's three rows
set below_lower [expr {floor(($lower - $halo) / $row_height - 1) * $row_height}]
foreach name {u_channel0 u_channel1} {
  place_in_rows [registers_at_pins $name {rx_i* rx_q* rx_valid}] $below_lower -1 $lower_sample_rows
}
foreach name {u_channel2 u_channel3} {
  place_in_rows $upper_registers($name) $below_upper -1 $upper_sample_rows
}

# Put each memory's read registers in the rows under its pins
# Each register that a memory output drives stands at the x of its pin, in the band of rows between the memory and
# the lower partitions, so that the memory's late read data meet only a short wire. The address and write registers
# are left to placement: fixed at the pins, the solver's tap data register lay 700 to 1,200 um from its logic in the
# column and missed setup by 0.06 ns, while the path from them into the memory keeps 3 ns.
proc memory_registers {inst} {
  set entries {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$other isInputSignal] || ![dict exists $::scan_twins [[$cell getMaster] getName]]} continue
      lappend entries [list [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]] $cell]
    }
  }
  lsort -unique -index 1 $entries
}
set memory_rows 2
set below_memory [expr {floor(($memory_bottom - $halo) / $row_height - 1) * $row_height}]
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} continue
  set entries [memory_registers $inst]
  place_in_rows $entries $below_memory -1 $memory_rows
  puts "floorplan: [llength $entries] read registers under [$inst getName]"
}

# Put the register port's registers at the left edge and the tap link's at the right edge, in the arm
# Each register that a port drives or that drives a port stands in the arm's row nearest its pin, the rows filled
# from the edge inwards up to a depth, so that only the wire inside the block is long.
proc port_registers_at_edge {patterns side depth} {
  set entries {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![matches_any $patterns [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[dict exists $::scan_twins [[$cell getMaster] getName]]} {
        lappend entries [list [ord::dbu_to_microns $pin_y] $cell]
      }
    }
  }
  set first_row [expr {int(ceil(($::arm_bottom + $::halo) / $::row_height))}]
  set last_row [expr {int(floor(($::arm_top - $::halo) / $::row_height)) - 1}]
  set fill [dict create]
  foreach entry [lsort -real -index 0 [lsort -unique -index 1 $entries]] {
    lassign $entry pin_y cell
    set master [[ord::get_db] findMaster [dict get $::scan_twins [[$cell getMaster] getName]]]
    set width [ord::dbu_to_microns [$master getWidth]]
    set nearest [expr {int(floor($pin_y / $::row_height))}]
    set placed 0
    for {set step 0} {$step <= $last_row - $first_row && !$placed} {incr step} {
      foreach row [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
        if {$row < $first_row || $row > $last_row} continue
        set used [expr {[dict exists $fill $row] ? [dict get $fill $row] : 0.0}]
        if {$used + $width > $depth} continue
        set offset [expr {ceil(($used + 1.0) / 0.48) * 0.48}]
        set x [expr {$side eq "left" ? $offset : floor(($::width - $offset - $width) / 0.48) * 0.48}]
        place_cell $cell $x [expr {$row * $::row_height}]
        dict set fill $row [expr {$offset + $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "floorplan: no room at the $side edge for [$cell getName]"
    }
  }
  puts "floorplan: [llength $entries] port registers at the $side edge, in [dict size $fill] rows"
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc place_cell {cell x y} {
  $cell setOrient [expr {round($y / $::row_height) % 2 ? "MX" : "R0"}]
  $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $cell setPlacementStatus FIRM
}

# Power grid and supply taps
source flow/$block/pdn.tcl

# Group top-level pins by channel
proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc channel_pins {index} {
  set low [expr {16 * $index}]
  set high [expr {$low + 15}]
  concat [bits rx_i $low $high] [bits rx_q $low $high] [bits rx_valid $index $index] [bits scan_in $low $high] \
    [bits scan_out $low $high]
}

# Put the lower pair's sample and scan pins on the bottom edge under their partitions' own
set partition_sample_pins {rx_i* rx_q* rx_valid scan_in* scan_out*}
foreach index {0 1} {
  lassign [pin_span u_channel$index $partition_sample_pins] start end
  set_io_pin_constraint -pin_names [get_ports [channel_pins $index]] \
    -region bottom:[expr {$start - 40}]-[expr {$end + 40}]
}

# Bring the upper pair's sample and scan pins and the shared test and sample pins to the bottom edge under the column
# The upper pair's wires run up the column to their registers in the arm: channel 3's on the left half, channel 2's on
# the right, and the shared pins between them.
set column_centre [expr {($column_left + $column_right) / 2}]
set_io_pin_constraint -pin_names [get_ports [channel_pins 3]] \
  -region bottom:[expr {$column_left + $halo}]-[expr {$column_centre - 30}]
set_io_pin_constraint -pin_names [get_ports [channel_pins 2]] \
  -region bottom:[expr {$column_centre + 30}]-[expr {$column_right - $halo}]
set shared [get_ports [concat sample_clk sample_rst_n scan_en test_mode [bits scan_in 64 71] [bits scan_out 64 71]]]
set_io_pin_constraint -pin_names $shared -region bottom:[expr {$column_centre - 30}]-[expr {$column_centre + 30}]

# Put the core clock, its reset and the register port on the left edge at the arm, the tap link on the right edge
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n reg_*}] \
  -region left:[expr {$arm_bottom + 5}]-[expr {$arm_top - 5}]
set_io_pin_constraint -pin_names [get_ports {tap_*}] -region right:[expr {$arm_bottom + 5}]-[expr {$arm_top - 5}]

# Keep the bottom pins from under the top level's TopMetal1 straps, whose stacks down to the edge row's rail would
# short them
set excluded {}
foreach net_name {VDD VSS} {
  foreach swire [[$top_block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] < [ord::microns_to_dbu 1.0]} {
        lappend excluded -exclude bottom:[expr {[ord::dbu_to_microns [$box xMin]] - 1.0}]-[expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]
      }
    }
  }
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks {*}$excluded

# Stand the port registers at their edges, up to the room beside the memories
set edge_depth 80.0
port_registers_at_edge {reg_*} left $edge_depth
port_registers_at_edge {tap_*} right $edge_depth

# Buffer every port, and set the buffers of the bottom edge in the first rows above their pins
buffer_ports
set buffers {}
foreach bterm [$top_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found || $pin_y > [ord::microns_to_dbu 5.0]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [list [ord::dbu_to_microns $pin_x] [$iterm getInst]]
    }
  }
}
place_in_rows $buffers 0.0 1
puts "floorplan: [llength $buffers] port buffers above their pins on the bottom edge"
