# Top-level power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Find the partition's TopMetal1 straps
set channel [[ord::get_db] findMaster iqe_channel]
set channel_width [ord::dbu_to_microns [$channel getWidth]]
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
puts "pdn: partition straps at a pitch of $pair_pitch um, free gaps of $widest um"

# Top TopMetal1: a VSS and VDD pair at the start of each of those gaps, at the partition's pitch
# The pairs continue at the same places over the channels and the region, so that TopMetal1 tracks between them run
# free from one edge of a partition to the other. Each pair stands 2 um from the partition's own, so that the
# TopMetal1 that both take forms one stretch a pitch and the rest of the gap one free stretch, which global routing
# counts in whole cells. The straps are 8 um wide and 4 um apart. An offset places the centre of a grid's first strap.
set tm1_width 8.0
set tm1_spacing 4.0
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

# Mirror the gaps for the partitions placed MY
# Over channels 1 and 2 the pairs are half as wide, 4 um straps 2 um apart, because the 135 statistics wires of
# channel 1 rise over it beneath the region on TopMetal1, one straight track each, and need 144 free tracks there.
set narrow_width 4.0
set narrow_spacing 2.0
set mirrored_first [expr {$channel_width - ($gap_start + 2.0 + 1.5 * $narrow_width + $narrow_spacing)}]
define_pdn_grid -name channel_my -macro -cells iqe_channel -orient MY -grid_over_boundary -halo 0
add_pdn_stripe -grid channel_my -layer TopMetal1 -width $narrow_width -pitch $pair_pitch \
  -offset [expr {fmod($mirrored_first, $pair_pitch)}] -spacing $narrow_spacing -starts_with GROUND
add_pdn_connect -grid channel_my -layers {TopMetal1 TopMetal2}

# Memories: Metal5 across their Metal4 supply pins, up to the top's TopMetal1
# The straps reach 5 um past each memory, up to the rows, across the whole width of the top level's TopMetal1 strap
# that crosses its left edge, so that every via between them is a full array.
define_pdn_grid -name memory -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -grid_over_boundary -halo 5.0
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 10.08 -offset 2.0 -spacing 3.04
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# Leave TopMetal1 in the channels between the bottom partitions to signals
# The statistics ports need every track there, and the channels hold no cells, so the top's pairs stop at the
# partitions' edges. Obstructions keep pdngen off and are taken away once the grid stands.
set channel_obstructions {}
foreach {left_name right_name} {u_channel0 u_channel1 u_channel1 u_channel2} {
  set left_box [[$top_block findInst $left_name] getBBox]
  set right_box [[$top_block findInst $right_name] getBBox]
  lappend channel_obstructions [odb::dbObstruction_create $top_block [[ord::get_db_tech] findLayer TopMetal1] \
    [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
}
# A TopMetal1 pair over the clock trunk's centre, at the region's left end
# The trunk's centre stands in the region's first rows beside channel 3, midway between channels 0 and 1, where its
# drivers of drive 8 and 16 share the lowest rails. The region's pairs stand at the partition's pitch, and the first
# over its rows is some 70 um to the right of them, so those drivers would draw their current along one rail to its
# first via, past the current density limit of Metal1. This pair gives those rails vias beside the drivers. It runs from
# the lower arm's top edge, or where a grade's settings ask for it from channel 3's bottom edge, over the region's
# lowest rows, across two TopMetal2 straps of each rail; obstructions keep it out of the rest of the column.
if {![info exists trunk_pair_from_band]} {
  set trunk_pair_from_band 1
}
set trunk_pair_width 4.0
set trunk_pair_spacing 2.0
set trunk_pair_reach 120.0
set channel0_box [[$top_block findInst u_channel0] getBBox]
set channel1_box [[$top_block findInst u_channel1] getBBox]
set channel3_box [[$top_block findInst u_channel3] getBBox]
set core_box [$top_block getCoreArea]
set trunk_centre_x [expr {([ord::dbu_to_microns [$channel0_box xMax]] + [ord::dbu_to_microns [$channel1_box xMin]]) / 2}]
set trunk_pair_first [expr {$trunk_centre_x - ($trunk_pair_width + $trunk_pair_spacing) / 2}]
set trunk_pair_low [expr {$trunk_centre_x - $trunk_pair_width - $trunk_pair_spacing / 2 - 1.0}]
set trunk_pair_high [expr {$trunk_centre_x + $trunk_pair_width + $trunk_pair_spacing / 2 + 1.0}]
set trunk_pair_top [expr {[ord::dbu_to_microns [$channel3_box yMin]] + $trunk_pair_reach}]
add_pdn_stripe -grid top -layer TopMetal1 -width $trunk_pair_width -spacing $trunk_pair_spacing \
  -pitch [expr {4 * ($trunk_pair_width + $trunk_pair_spacing)}] \
  -offset [expr {$trunk_pair_first - [ord::dbu_to_microns $core_left]}] -number_of_straps 1 -starts_with GROUND
set trunk_pair_bottom [ord::dbu_to_microns [expr {$trunk_pair_from_band ? [$channel0_box yMax] : [$channel3_box yMin]}]]
foreach {low high} [list [ord::dbu_to_microns [$core_box yMin]] $trunk_pair_bottom \
    $trunk_pair_top [ord::dbu_to_microns [$core_box yMax]]] {
  lappend channel_obstructions [odb::dbObstruction_create $top_block [[ord::get_db_tech] findLayer TopMetal1] \
    [ord::microns_to_dbu $trunk_pair_low] [ord::microns_to_dbu $low] [ord::microns_to_dbu $trunk_pair_high] \
    [ord::microns_to_dbu $high]]
}
puts [format "pdn: TopMetal1 pair over the clock trunk's centre, %.2f to %.2f um, from y = %.2f to %.2f um" \
  $trunk_pair_low $trunk_pair_high $trunk_pair_bottom $trunk_pair_top]

pdngen -dont_add_pins
foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Join the lower arm's TopMetal1 pairs to the straps above and below it
# Over channels 0, 1 and 2 pdngen stops each of the top's TopMetal1 straps at the first and last TopMetal2 strap of
# its net inside the partition. The bottom band's straps, which the bottom taps feed, then reach the partitions only
# through the right margin, and the bands above them join the upper arm to the lower one only through TopMetal2.
# Each strap is run down across the bottom band onto the lowest full TopMetal2 strap of its net, and up into the band
# above onto the highest one that still starts below the upper arm, with the cut array that it has at its other
# crossings. The bottom taps then feed the lower arm straight up, and the region and channel 3 draw on them too.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set lower_arm {}
foreach name {u_channel0 u_channel1 u_channel2} {
  lappend lower_arm [[$top_block findInst $name] getBBox]
}
set arm_bottom [[lindex $lower_arm 0] yMin]
set arm_top [[lindex $lower_arm 0] yMax]
set upper_arm [[$top_block findInst u_channel3] getBBox]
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

  # Find each strap that starts or ends inside a lower partition near its edge, and the strap that it runs to
  set runs {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1} continue
      set inside 0
      foreach partition $lower_arm {
        if {[$box xMin] >= [$partition xMin] && [$box xMax] <= [$partition xMax]} {
          set inside 1
        }
      }
      if {!$inside} continue
      set lowest ""
      set highest ""
      foreach strap $net_straps {
        if {[$strap xMin] > [$box xMin] || [$strap xMax] < [$box xMax]} continue
        if {$lowest eq "" || [$strap yMin] < [$lowest yMin]} {
          set lowest $strap
        }
        if {[$strap yMin] < [$upper_arm yMin] && ($highest eq "" || [$strap yMin] > [$highest yMin])} {
          set highest $strap
        }
      }
      if {[$box yMin] > $arm_bottom && [$box yMin] < $arm_bottom + $reach && $lowest ne ""
          && [$lowest yMax] < [$box yMin]} {
        lappend runs [list down $swire $box [$lowest yMin] [$box yMin] $lowest]
      }
      if {[$box yMax] < $arm_top && [$box yMax] > $arm_top - $reach && $highest ne ""
          && [$highest yMin] > [$box yMax]} {
        lappend runs [list up $swire $box [$box yMax] [$highest yMax] $highest]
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

    # Leave a crossing that a strap of the partition above already joins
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
puts "pdn: [dict get $joined down] TopMetal1 straps of the lower arm run down to the bottom straps,\
  [dict get $joined up] up into the band above"

# Supply taps
# Each rail enters at five TopMetal2 taps on the outer edges: the bottom at W/6, W/2 and 5W/6, the left at H/4 and
# 3H/4. A left tap is a pin at the left edge on the rail's strap nearest the tap point. The straps run across, so only
# the lowest, a VSS strap, reaches the bottom edge, and a chip's grid on TopMetal2 could not cross it to a VDD strap.
# At each bottom point the two rails' taps therefore stand side by side at the edge, VSS left and VDD right of the
# point, each a pin on a stub of its own rail down to the edge. The VSS strap is cut where the VDD stub crosses it,
# with 5 um clear on each side, and loses its cuts down to TopMetal1 there.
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
  set vss_x [expr {$x - $tap_offset}]
  set vdd_x [expr {$x + $tap_offset}]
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
puts $sources "# Supply taps of sorgue_iqe, written by the floorplan"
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
