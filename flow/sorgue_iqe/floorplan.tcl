# Top-level floorplan

# Sizes of the partition and of the estimate and tap memories
set db [ord::get_db]
set channel [$db findMaster iqe_channel]
set channel_width [ord::dbu_to_microns [$channel getWidth]]
set channel_height [ord::dbu_to_microns [$channel getHeight]]
set memory [$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set memory_width [ord::dbu_to_microns [$memory getWidth]]
set memory_height [ord::dbu_to_microns [$memory getHeight]]

proc snap_up {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc snap_down {value step} {
  expr {round(floor($value / $step + 1e-6)) * $step}
}

# Margins
# The bottom band holds the sample registers under their partitions' pins and, under channel 1, the registers of
# channel 1's statistics port, whose wires run along the band to TopMetal1 over channel 1. That takes twelve rows,
# three for port buffers, three for sample registers, four for the port registers and two for repair, and it fits
# a VDD and a VSS strap of TopMetal2.
set edge 20.0
set bottom_band 50.4
set gap 50.0
set band 50.0
set memory_clearance 26.0

# Outline: the bounding box less its upper-right quadrant
# The region beside channel 3 is half a partition wide, and never narrower than a memory with its clearance or than
# 650 um. At the region's height 650 um hold both memories with their halos and about 290,000 um2 of the top level's
# own cells at the placement density.
set region_least [expr {max($memory_width + 2 * $memory_clearance, 650.0)}]
set left [snap_down $edge 0.48]
set bottom [snap_down $bottom_band 0.42]
set region_width [snap_up [expr {max($channel_width / 2, $region_least)}] 0.48]
set column [snap_down [expr {$channel_width + $gap}] 0.48]
set half_width [expr {$left + $column + $region_width}]
set half_height [snap_up [expr {$bottom + $channel_height + $band}] 0.42]
set width [expr {2 * $half_width}]
set height [expr {2 * $half_height}]
set die [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
set inset 0.0
set core [list $inset $inset [expr {$width - $inset}] $inset [expr {$width - $inset}] [expr {$half_height - $inset}] \
  [expr {$half_width - $inset}] [expr {$half_height - $inset}] [expr {$half_width - $inset}] [expr {$height - $inset}] \
  $inset [expr {$height - $inset}]]
initialize_floorplan -die_area $die -core_area $core -site CoreSite
puts "floorplan: outline $width x $height um, region $region_width um wide, partition $channel_width x $channel_height um"

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partitions
# Channels 0 to 2 line the bottom edge and channel 3 starts the upper arm. Channels 1 and 2 are mirrored, so that
# every statistics port faces the channel that leads to the top region.
set upper [expr {$bottom + [snap_down [expr {$channel_height + $gap}] 0.42]}]
set placements [list \
  u_channel0 [list $left $bottom] R0 \
  u_channel1 [list [expr {$left + $column}] $bottom] MY \
  u_channel2 [list [expr {$left + 2 * $column}] $bottom] MY \
  u_channel3 [list $left $upper] R0]
foreach {name location orientation} $placements {
  place_macro -macro_name $name -location $location -orientation $orientation -exact
}
if {$left + 2 * $column + $channel_width > $width - $edge + 0.01} {
  error "floorplan: channel 2 ends beyond the right margin"
}


# Place the memories against the notch
# Both face down: the tap memory towards the logic at the inner corner, the estimate memory towards a band of rows
# above the tap memory, which holds its address, data and read registers. They stand 6 um further from the notch
# than the margin, so that the top level's TopMetal1 strap at their left edge lies wholly under their Metal5 straps
# and clear of the ends of the rows' rails, where the stacks down to the rails would break the cut rules.
set memory_band 40.0
set memory_left [expr {$half_width - $edge - $memory_width - 6.0}]
set est_bottom [expr {$height - $edge - $memory_height}]
set tap_bottom [expr {$est_bottom - $memory_band - $memory_height}]
foreach inst [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist" *] {
  set name [get_full_name $inst]
  if {[string match u_est_mem* $name]} {
    place_macro -macro_name $name -location [list $memory_left $est_bottom] -orientation R0
  } elseif {[string match u_tap_mem* $name]} {
    place_macro -macro_name $name -location [list $memory_left $tap_bottom] -orientation R0
  } else {
    error "floorplan: memory $name has no place"
  }
}

# Keep rows off the blocks' edges
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# Keep cells out of the channel between channels 0 and 1, whose every track the two statistics ports need
# A blockage serves where taking the rows out would not: global routing counts about half the tracks in a stretch
# without rows.
create_blockage -region [list [expr {$left + $channel_width}] $bottom [expr {$left + $column}] [expr {$bottom + $channel_height}]]

# Cells in rows beside the pins they serve
# Each cell goes in the first of three rows that has room at the x of its pin, with room for a scan twin where it
# has one. Rows follow one another away from the pins, down or up by step.
proc place_in_rows {entries row_y step} {
  set row_ends {-1e9 -1e9 -1e9}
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
    set y [expr {$row_y + $step * $row * 3.78}]
    $cell setOrient [expr {round($y / 3.78) % 2 ? "MX" : "R0"}]
    $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $cell setPlacementStatus FIRM
  }
}

# Sample registers at the partitions' pins
# The top level registers each channel's samples before the channel does, in the rows next to the partition pin
# that each register drives, so that only the wire from the edge is long.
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

set row_height 3.78
set below_bottom [expr {floor(($bottom - $halo) / $row_height - 1) * $row_height}]
set below_upper [expr {floor(($upper - $halo) / $row_height - 1) * $row_height}]
set band_registers {}
foreach name {u_channel0 u_channel1 u_channel2} {
  lappend band_registers {*}[registers_at_pins $name {rx_i* rx_q* rx_valid}]
}
place_in_rows $band_registers $below_bottom -1
place_in_rows [registers_at_pins u_channel3 {rx_i* rx_q* rx_valid}] $below_upper -1

# Registers of the statistics ports of channels 0 and 1
# Channels 0 and 1 both face the channel between them with their statistics ports, whose 276 wires are more than
# its Metal2 and Metal4 hold. Channel 1's port registers therefore stand in the bottom band under the region, so
# that its wires run down the lower half of that channel, and from the registers straight up over channel 1 on
# TopMetal1 into the region. The pipeline register at the other end of each such wire, or a buffer where there is
# none, stands at the same x in the band above channel 1. Channel 0's port registers stand in that band too, above
# the lower four rows, so its wires run up the upper half of the channel. Cells that repair put on any of these
# wires would land in the channels, so the wires are marked and repair keeps off them.
proc port_registers {inst_name patterns planned} {
  set entries {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set matches [lmap pattern $patterns {string match $pattern $pin}]
    if {1 ni $matches || [$iterm getNet] eq "NULL"} continue
    set masters [lmap other [[$iterm getNet] getITerms] {[[$other getInst] getMaster] getName}]
    if {[lsearch -glob $masters sg13g2_tie*] >= 0} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[dict exists $::scan_twins [[[$other getInst] getMaster] getName]]} {
        if {$planned} {
          odb::dbBoolProperty_create [$iterm getNet] planned_route 1
        }
        lappend entries [list [ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]] [$other getInst]]
      }
    }
  }
  lsort -unique -index 1 $entries
}

# The one register at the far end of a register's own net, if there is one
proc pipeline_partner {cell} {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [dict exists $::scan_twins [[$inst getMaster] getName]]} {
        odb::dbBoolProperty_create $net planned_route 1
        return $inst
      }
    }
  }
  return ""
}

# A buffer on the side of a register that faces the region
proc region_buffer {cell partition index} {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] ni {D Q}} continue
    if {[lsearch -exact [lmap other [$net getITerms] {[$other getInst] getName}] $partition] >= 0} continue
    if {[$iterm isOutputSignal]} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name uplink_$index \
        -net_name uplink_$index]
      set uplink $net
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        drive_two [$driver getInst]
      }
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$cell getName]/D] \
        -buffer_name uplink_$index -net_name uplink_$index]
      set uplink [$iterm getNet]
    }
    odb::dbBoolProperty_create $uplink planned_route 1
    return [[ord::get_db_block] findInst [get_full_name $buffer]]
  }
  error "floorplan: no net towards the region on [$cell getName]"
}

proc place_cell {cell x y} {
  $cell setOrient [expr {round($y / $::row_height) % 2 ? "MX" : "R0"}]
  $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $cell setPlacementStatus FIRM
}

# Flops of drive 2 in place of drive 1, for the registers that drive the long statistics wires
proc drive_two {cell} {
  set stronger [string map {_1 _2} [[$cell getMaster] getName]]
  if {[dict exists $::scan_twins $stronger]} {
    $cell swapMaster [[ord::get_db] findMaster $stronger]
  }
}

# Spread a partition's port registers evenly along rows, column by column in the order of their pins
# The pins farthest from the rows take the columns nearest the partition, so that no pin's wire runs much longer than
# the others. With partner rows, the register or buffer at the far end of each register's wire goes to the same place
# in the partner rows and span.
proc place_port_registers {partition order planned rows x_low x_high {partner_rows {}} {partner_low 0} {partner_high 0}} {
  set entries [lsort -real $order -index 0 [port_registers $partition {stat_* sts_* cfg_*} $planned]]
  set row_count [llength $rows]
  set per_row [expr {int(ceil([llength $entries] / double($row_count)))}]
  set step [expr {($x_high - $x_low) / $per_row}]
  set partner_step [expr {($partner_high - $partner_low) / $per_row}]
  set index 0
  set partners 0
  foreach entry $entries {
    set cell [lindex $entry 1]
    drive_two $cell
    set master [[ord::get_db] findMaster [dict get $::scan_twins [[$cell getMaster] getName]]]
    if {min($step, [llength $partner_rows] ? $partner_step : $step) < [ord::dbu_to_microns [$master getWidth]]} {
      error "floorplan: $per_row port registers of $partition do not fit a row of [expr {$x_high - $x_low}] um"
    }
    set row [expr {$index % $row_count}]
    set column [expr {$index / $row_count}]
    set x [expr {ceil(($x_low + $column * $step) / 0.48 - 1e-6) * 0.48}]
    place_cell $cell $x [lindex $rows $row]
    if {[llength $partner_rows]} {
      set partner [pipeline_partner $cell]
      if {$partner eq ""} {
        set partner [region_buffer $cell $partition $::uplinks]
        incr ::uplinks
      } else {
        drive_two $partner
        incr partners
      }
      set x [expr {ceil(($partner_low + $column * $partner_step) / 0.48 - 1e-6) * 0.48}]
      place_cell $partner $x [lindex $partner_rows $row]
    }
    incr index
  }
  puts "floorplan: $index port registers of $partition from $x_low to $x_high um, $partners pipeline partners"
}

set uplinks 0
set port_left [expr {$left + $column + $halo}]
set port_right [expr {$half_width - $halo}]
set above_first [expr {ceil(($bottom + $channel_height + $halo) / $row_height) * $row_height}]
set above_rows {}
for {set row 0} {$row < 10} {incr row} {
  lappend above_rows [expr {$above_first + $row * $row_height}]
}
place_port_registers u_channel1 -decreasing 1 [lmap row {4 5 6 7} {expr {$row * $row_height}}] $port_left $port_right \
  [lrange $above_rows 0 3] $port_left $port_right
place_port_registers u_channel0 -increasing 1 [lrange $above_rows 4 7] $port_left $port_right

# Channel 2's port registers stand in the band above its channel, and the far ends of their wires in the region's
# lowest rows at the inner corner, so that each of its statistics wires runs once along the band. The wires from its
# pins stay open to repair, whose buffers can stand in the rows of the channel beside them.
set region_rows {}
for {set row 0} {$row < 10} {incr row} {
  lappend region_rows [expr {ceil($half_height / $row_height) * $row_height + $row * $row_height}]
}
set channel2_left [expr {$left + $column + $channel_width + $halo}]
# The port registers spread over 350 um of the band. Over 250 um their rows were 86 % full at placement and 97 % once
# the clock tree stood, and legalization threw the scan enable's and the resets' buffers of the port 470 to 930 um
# away, whose wires then ran back along the band beside the statistics bus.
set channel2_span 350.0
place_port_registers u_channel2 -increasing 0 $above_rows $channel2_left [expr {$channel2_left + $channel2_span}] \
  $region_rows [expr {$half_width - $halo - 250.0}] [expr {$half_width - $halo}]

# Keep other cells out of the band right of the region, where channel 2's statistics wires run to the inner corner
set channel2_end [expr {$channel2_left + $channel2_span + $halo}]
create_blockage -region [list $half_width [expr {$bottom + $channel_height}] $channel2_left $half_height]
create_blockage -region [list $channel2_end [expr {$bottom + $channel_height}] \
  [expr {$left + 2 * $column + $channel_width}] $half_height]


# Power grid and supply taps
source flow/$block/pdn.tcl

# Pins beside their partition's own
# A group of top-level pins goes on the bottom edge under the span of the named partition pins.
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

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set sample_pins {rx_i* rx_q* rx_valid scan_in* scan_out*}
foreach index {0 1 2 3} {
  set low [expr {16 * $index}]
  set high [expr {$low + 15}]
  set names [concat [bits rx_i $low $high] [bits rx_q $low $high] [bits rx_valid $index $index] \
    [bits scan_in $low $high] [bits scan_out $low $high]]
  set under [expr {$index == 3 ? 0 : $index}]
  lassign [pin_span u_channel$under $sample_pins] start end
  set_io_pin_constraint -pin_names [get_ports $names] -region bottom:[expr {$start - 40}]-[expr {$end + 40}]
}

# Bring the shared test and sample pins and the top level's own chains to the bottom edge under channel 0's right end
# They stay clear of the channel between channels 0 and 1 and of the bottom band under channel 1, which channel 1's
# statistics wires fill.
set shared [get_ports [concat sample_clk sample_rst_n scan_en test_mode [bits scan_in 64 71] [bits scan_out 64 71]]]
set_io_pin_constraint -pin_names $shared -region bottom:[expr {$left + $channel_width - 250}]-[expr {$left + $channel_width - $halo}]

# Put the core clock and reset in the channel between channels 0 and 3, and the register port above channel 3
set channel_mouth [list [expr {$bottom + $channel_height}] $upper]
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n}] \
  -region left:[expr {[lindex $channel_mouth 0] + 10}]-[expr {[lindex $channel_mouth 1] - 10}]
set_io_pin_constraint -pin_names [get_ports {reg_*}] \
  -region left:[expr {$upper + $channel_height + 2}]-[expr {$height - 2}]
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

# Place the tap link pins on the notch's inner edge, up from the inner corner
# Each stands 0.5 um inside the edge, because the router counts the notch as an obstruction that a pin on the edge
# would touch.
set tap_ports [lsort -dictionary [lmap port [get_ports tap_*] {get_full_name $port}]]
set y [expr {$half_height + 10}]
foreach port $tap_ports {
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$half_width - 1.0}] $y] -pin_size {1.0 0.3}
  set y [expr {$y + 1.68}]
}


# Move channel 3's sample and scan pins onto TopMetal1
# Their pins lie under channel 0, whose span is the same, and their wires run straight up over channel 0 to the channel
# below channel 3. Each goes on a TopMetal1 track that no strap of either level takes over channel 0.
set channel0 [$top_block findInst u_channel0]
lassign [$channel0 getLocation] channel0_x channel0_y
set occupied {}
foreach net_name {VDD VSS} {
  foreach swire [[$top_block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] > $channel0_y} {
        lappend occupied [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach {start end} [concat {*}$straps] {
  lappend occupied [list [expr {$channel0_x + [ord::microns_to_dbu $start]}] [expr {$channel0_x + [ord::microns_to_dbu $end]}]]
}
set names [concat [bits rx_i 48 63] [bits rx_q 48 63] [bits rx_valid 3 3] [bits scan_in 48 63] [bits scan_out 48 63]]
set clearance [ord::microns_to_dbu 2.46]
set free_tracks {}
set channel0_right [[[$top_block findInst u_channel0] getBBox] xMax]
for {set x [ord::microns_to_dbu 1.64]} {$x < $channel0_right} {incr x [ord::microns_to_dbu 3.28]} {
  set free 1
  foreach span $occupied {
    if {$x + $clearance > [lindex $span 0] && $x - $clearance < [lindex $span 1]} {
      set free 0
      break
    }
  }
  if {$free && $x > $channel0_x} {
    lappend free_tracks $x
  }
}

# Use every other free track, centred under channel 0's own sample pins, to leave the router room
lassign [pin_span u_channel0 $sample_pins] start end
set centre [ord::microns_to_dbu [expr {($start + $end) / 2}]]
set nearest 0
foreach x $free_tracks {
  if {abs($x - $centre) < abs([lindex $free_tracks $nearest] - $centre)} {
    set nearest [lsearch $free_tracks $x]
  }
}
set first [expr {max(0, min($nearest - [llength $names], [llength $free_tracks] - 2 * [llength $names]))}]
set index $first
foreach name $names {
  set x [lindex $free_tracks $index]
  place_pin -pin_name $name -layer TopMetal1 -location [list [ord::dbu_to_microns $x] 1.64] -pin_size {1.64 3.28}
  incr index 2
}
puts "floorplan: channel 3's [llength $names] sample and scan pins on TopMetal1 from\
  [ord::dbu_to_microns [lindex $free_tracks $first]] to [ord::dbu_to_microns $x] um"

# Put every port where a released layout has it, where a grade of the level must keep that layout's ports
if {[info exists port_places]} {
  source $port_places
  puts "floorplan: ports placed as in $port_places"
}

# Buffer every port, and set the buffers of the bottom edge in the first rows above their pins
# Channel 3's wires cross channel 0, where no row can take a repeater, so their buffers are the strongest allowed.
buffer_ports
set strong [[ord::get_db] findMaster sg13g2_buf_8]
foreach name $names {
  foreach iterm [[[$top_block findBTerm $name] getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] swapMaster $strong
    }
  }
}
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
