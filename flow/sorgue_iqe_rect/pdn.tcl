# Top-level power grid of the rectangle

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Top TopMetal1: a VSS and VDD pair at the start of each of those gaps, at the partition's pitch
# The pairs continue at the same places over the column and the arm, so that TopMetal1 tracks between them run
# free from one edge of a partition to the other. Each pair stands 2 um from the partition's own, so that the
# TopMetal1 that both take forms one stretch a pitch and the rest of the gap one free stretch, which global routing
# counts in whole cells. The straps are 8 um wide and 4 um apart. An offset places the centre of a grid's first strap.
set first_strap [expr {$gap_start + 2.0 + $tm1_width / 2}]
set top_block [ord::get_db_block]
lassign [[$top_block findInst u_channel0] getLocation] channel0_x channel0_y
set core_left [[$top_block getCoreArea] xMin]
set core_offset [expr {fmod([ord::dbu_to_microns [expr {$channel0_x - $core_left}]] + $first_strap, $pair_pitch)}]

# Top grid: rails in the top rows, TopMetal1 up, TopMetal2 across the whole outline
# TopMetal2 straps are 15 um wide and VDD and VSS alternate every 30 um, so they keep three times the 5 um that lines
# over 5 um wide need where they run side by side.
set tm2_width 15.0
set tm2_pitch 60.0
define_pdn_grid -name top
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -pitch $pair_pitch -offset $core_offset \
  -spacing $tm1_spacing -starts_with GROUND
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset 10.0 \
  -spacing [expr {$tm2_pitch / 2 - $tm2_width}] -extend_to_boundary

# A rail carries microamperes, so two columns of cuts join it to TopMetal1 and leave the tracks under the strap free
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins joined from TopMetal2, and the top's pairs in their gaps
define_pdn_grid -name channel_r0 -macro -cells iqe_channel -orient R0 -grid_over_boundary -halo 0
add_pdn_stripe -grid channel_r0 -layer TopMetal1 -width $tm1_width -pitch $pair_pitch \
  -offset [expr {fmod($first_strap, $pair_pitch)}] -spacing $tm1_spacing -starts_with GROUND
add_pdn_connect -grid channel_r0 -layers {TopMetal1 TopMetal2}

# Continue the region's pairs over the partitions placed MY
# The floorplan chose the column's width so that the region's pairs fall in the mirrored partitions' free gaps, so
# over the arm and the bottom band every pair meets a pair of the partitions below and above it.
set right_x [ord::dbu_to_microns [[[$top_block findInst u_channel1] getBBox] xMin]]
set mirrored_first [expr {fmod($core_offset - ($right_x - [ord::dbu_to_microns $core_left]), $pair_pitch)}]
if {$mirrored_first < 0} {
  set mirrored_first [expr {$mirrored_first + $pair_pitch}]
}
define_pdn_grid -name channel_my -macro -cells iqe_channel -orient MY -grid_over_boundary -halo 0
add_pdn_stripe -grid channel_my -layer TopMetal1 -width $tm1_width -pitch $pair_pitch \
  -offset [expr {fmod($mirrored_first, $pair_pitch)}] -spacing $tm1_spacing -starts_with GROUND
add_pdn_connect -grid channel_my -layers {TopMetal1 TopMetal2}

# Memories: Metal5 across their Metal4 supply pins, up to the top's TopMetal1
# The straps reach 5 um past each memory, up to the rows, so that every via to the TopMetal1 straps over a memory's
# edge is a full array.
define_pdn_grid -name memory -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -grid_over_boundary -halo 5.0
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 10.08 -offset 2.0 -spacing 3.04
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# Join the partitions' TopMetal1 pairs to the straps beyond their edges
# Over a partition pdngen stops each of the top's TopMetal1 straps at the first and last TopMetal2 strap of its net
# inside the partition. The bottom taps would then reach the lower pair only through TopMetal2 in the column, and the
# arm would join the pairs above and below it only through TopMetal2. Each strap that stops within two TopMetal2
# pitches of a partition's lower or upper edge is run on across that edge onto the nearest full TopMetal2 strap of
# its net outside the partition, with the cut array that it has at its other crossings. The bottom taps then feed
# the lower pair straight up, and the arm joins both pairs.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set partition_boxes {}
foreach name {u_channel0 u_channel1 u_channel2 u_channel3} {
  lappend partition_boxes [[$top_block findInst $name] getBBox]
}
set reach [ord::microns_to_dbu [expr {2 * $tm2_pitch}]]
set full_strap [ord::microns_to_dbu $tm2_width]
set joined {down 0 up 0}
foreach net_name {VDD VSS} {
  set net [$top_block findNet $net_name]

  # Find the net's full TopMetal2 straps, and the cut array on each of its TopMetal1 straps
  set net_straps {}
  set strap_vias {}
  set cut_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getTopLayer] eq $tm2} {
          dict set strap_vias [expr {([$box xMin] + [$box xMax]) / 2}] $via
          lappend cut_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[$box getTechLayer] eq $tm2 && [$box getDY] == $full_strap} {
        lappend net_straps $box
      }
    }
  }

  # Find the other net's TopMetal1, widened by its spacing
  set other [$top_block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set keep [ord::microns_to_dbu 2.0]
  set other_boxes {}
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1} {
        lappend other_boxes [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] [expr {[$box xMax] + $keep}] \
          [expr {[$box yMax] + $keep}]]
      }
    }
  }

  # Find each strap that stops inside a partition near its edge, and the strap beyond the edge that it runs to
  set runs {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1} continue
      foreach partition $partition_boxes {
        if {[$box xMin] < [$partition xMin] || [$box xMax] > [$partition xMax]} continue
        if {[$box yMin] < [$partition yMin] || [$box yMax] > [$partition yMax]} continue
        set below ""
        set above ""
        foreach strap $net_straps {
          if {[$strap xMin] > [$box xMin] || [$strap xMax] < [$box xMax]} continue
          if {[$strap yMax] < [$partition yMin] && ($below eq "" || [$strap yMin] > [$below yMin])} {
            set below $strap
          }
          if {[$strap yMin] > [$partition yMax] && ($above eq "" || [$strap yMin] < [$above yMin])} {
            set above $strap
          }
        }
        if {[$box yMin] < [$partition yMin] + $reach && $below ne ""} {
          lappend runs [list down $swire $box [$below yMin] [$box yMin] $below]
        }
        if {[$box yMax] > [$partition yMax] - $reach && $above ne ""} {
          lappend runs [list up $swire $box [$box yMax] [$above yMax] $above]
        }
      }
    }
  }

  # Run each strap onto its TopMetal2 strap and join them there
  foreach run $runs {
    lassign $run way swire box low high strap
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists $strap_vias $centre]} {
      error "pdn: no TopMetal2 cut array on the $net_name strap at x = [ord::dbu_to_microns $centre]"
    }
    foreach area $other_boxes {
      lassign $area x0 y0 x1 y1
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < $high && $y1 > $low} {
        error "pdn: the $net_name strap at x = [ord::dbu_to_microns $centre] would run into [$other getName]"
      }
    }
    odb::dbSBox_create $swire $tm1 [$box xMin] $low [$box xMax] $high STRIPE
    dict incr joined $way

    # Leave a crossing that a strap of the partition beyond already joins
    set crossing_y [expr {([$strap yMin] + [$strap yMax]) / 2}]
    set joined_there 0
    foreach cut $cut_boxes {
      lassign $cut x0 y0 x1 y1
      if {$x0 <= $centre && $centre <= $x1 && $y0 <= $crossing_y && $crossing_y <= $y1} {
        set joined_there 1
      }
    }
    if {!$joined_there} {
      odb::dbSBox_create $swire [dict get $strap_vias $centre] $centre $crossing_y STRIPE
    }
  }
}
puts "pdn: [dict get $joined down] TopMetal1 straps of the partitions run down across their lower edges,\
  [dict get $joined up] up across their upper edges"

# Supply taps
# Each rail enters at five TopMetal2 taps on the outer edges: the bottom at W/6, W/2 and 5W/6, the left at H/4 and
# 3H/4. A left tap is a pin at the left edge on the rail's strap nearest the tap point. The straps run across, so only
# the lowest, a VSS strap, reaches the bottom edge, and a chip's grid on TopMetal2 could not cross it to a VDD strap.
# At each bottom point the two rails' taps therefore stand side by side at the edge, each a pin on a stub of its own
# rail down to the edge. The VSS strap is cut where the VDD stub crosses it, with 5 um clear on each side, and loses
# its cuts down to TopMetal1 there. VDD stands left and VSS right of the point, the other way round from the L, so
# that each VSS tap feeds the piece of the strap to its right. With VSS on the left, the tap at W/6 fed only the
# 465 um piece at the corner, beside the left tap at H/4, and carried 5.6 % of the rail's current, under the 10 %
# that a bottom tap must carry.
set die_box [$top_block getDieArea]
set die_width [ord::dbu_to_microns [$die_box dx]]
set die_height [ord::dbu_to_microns [$die_box dy]]
set bottom_points [list [expr {$die_width / 6}] [expr {$die_width / 2}] [expr {5 * $die_width / 6}]]
set left_points [list [expr {$die_height / 4}] [expr {3 * $die_height / 4}]]
set tap_offset 20.0
set tap_size 15.0
set tap_clearance 5.0

# Give the TopMetal2 strap shapes of a net
proc tm2_straps {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $::tm2} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Give the strap of a net that covers x and lies nearest y
proc strap_at {net x y} {
  set nearest ""
  set best 1e12
  foreach box [tm2_straps $net] {
    if {$x < [ord::dbu_to_microns [$box xMin]] || $x > [ord::dbu_to_microns [$box xMax]]} continue
    set distance [expr {abs(([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2 - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $box
    }
  }
  if {$nearest eq ""} {
    error "pdn: no TopMetal2 strap of [$net getName] at x = $x"
  }
  return $nearest
}

# Draw a TopMetal2 stub of a net, in microns
proc tm2_stub {net x0 y0 x1 y1} {
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $::tm2 [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] \
    [ord::microns_to_dbu $y1] STRIPE
}

set vdd [$top_block findNet VDD]
set vss [$top_block findNet VSS]
set pins {VDD {} VSS {}}
foreach x $bottom_points {
  set vss_x [expr {$x + $tap_offset}]
  set vdd_x [expr {$x - $tap_offset}]
  set half [expr {$tap_size / 2}]

  # Cut the lowest VSS strap under the VDD stub, with its cuts to TopMetal1
  set lowest [strap_at $vss $vdd_x 0]
  set strap_low [ord::dbu_to_microns [$lowest yMin]]
  set strap_high [ord::dbu_to_microns [$lowest yMax]]
  set vdd_strap [strap_at $vdd $vdd_x 0]
  if {[ord::dbu_to_microns [$vdd_strap yMin]] < $strap_high} {
    error "pdn: the lowest TopMetal2 strap at x = $vdd_x is not VSS"
  }
  set cut_low [ord::microns_to_dbu [expr {$vdd_x - $half - $tap_clearance}]]
  set cut_high [ord::microns_to_dbu [expr {$vdd_x + $half + $tap_clearance}]]
  set swire [$lowest getSWire]
  lassign [list [$lowest xMin] [$lowest yMin] [$lowest xMax] [$lowest yMax]] x0 y0 x1 y1
  odb::dbSBox_destroy $lowest
  odb::dbSBox_create $swire $tm2 $x0 $y0 $cut_low $y1 STRIPE
  odb::dbSBox_create $swire $tm2 $cut_high $y0 $x1 $y1 STRIPE
  set removed 0
  foreach other [$vss getSWires] {
    foreach box [$other getWires] {
      if {![$box isVia] || [$box xMax] <= $cut_low || [$box xMin] >= $cut_high || [$box yMin] >= $y1
          || [$box yMax] <= $y0} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[$via getTopLayer] ne $tm2} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }

  # Draw both stubs from the edge onto their straps
  tm2_stub $vss [expr {$vss_x - $half}] 0 [expr {$vss_x + $half}] $strap_high
  tm2_stub $vdd [expr {$vdd_x - $half}] 0 [expr {$vdd_x + $half}] [ord::dbu_to_microns [$vdd_strap yMax]]
  dict lappend pins VSS [list [expr {$vss_x - $half}] 0 [expr {$vss_x + $half}] $tap_size]
  dict lappend pins VDD [list [expr {$vdd_x - $half}] 0 [expr {$vdd_x + $half}] $tap_size]
  puts [format "pdn: VSS strap cut from %.2f to %.2f um for the VDD tap, %d cuts taken off" \
    [ord::dbu_to_microns $cut_low] [ord::dbu_to_microns $cut_high] $removed]
}
foreach y $left_points {
  foreach net [list $vdd $vss] {
    set strap [strap_at $net 0 $y]
    set low [ord::dbu_to_microns [$strap yMin]]
    set high [ord::dbu_to_microns [$strap yMax]]
    dict lappend pins [$net getName] [list 0 $low [expr {$high - $low}] $high]
  }
}

# Make the pins and list them for the sign-off
file mkdir $build/floorplan
set sources [open $build/floorplan/power_sources.toml w]
puts $sources "# Supply taps of sorgue_iqe_rect, written by the floorplan"
foreach net [list $vdd $vss] {
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set entries {}
  foreach box [dict get $pins [$net getName]] {
    lassign $box x0 y0 x1 y1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tm2 {*}[lmap value $box {ord::microns_to_dbu $value}]
    $bpin setPlacementStatus FIRM
    set point [format {["TopMetal2", %.2f, %.2f]} [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    lappend entries $point
    puts "pdn: [$net getName] tap at $point"
  }
  puts $sources "power.sources.[$net getName] = \[[join $entries {, }]\]"
}
close $sources
