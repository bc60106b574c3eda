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
pdngen -dont_add_pins
foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Supply taps
# Each rail enters at five TopMetal2 taps on the outer edges: the bottom at W/6, W/2 and 5W/6, the left at H/4 and
# 3H/4. A tap is a pin on the rail's TopMetal2 strap that lies nearest the tap point.
set die_box [$top_block getDieArea]
set die_width [ord::dbu_to_microns [$die_box dx]]
set die_height [ord::dbu_to_microns [$die_box dy]]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set tap_points [list \
  [expr {$die_width / 6}] 0 \
  [expr {$die_width / 2}] 0 \
  [expr {5 * $die_width / 6}] 0 \
  0 [expr {$die_height / 4}] \
  0 [expr {3 * $die_height / 4}]]

file mkdir $build/floorplan
set sources [open $build/floorplan/power_sources.toml w]
puts $sources "# Supply taps of sorgue_iqe, written by the floorplan"
foreach net_name {VDD VSS} {
  set net [$top_block findNet $net_name]
  set strap_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2} {
        lappend strap_boxes $box
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set entries {}
  foreach {x y} $tap_points {
    set nearest ""
    set best 1e12
    foreach box $strap_boxes {
      set low [ord::dbu_to_microns [$box yMin]]
      set high [ord::dbu_to_microns [$box yMax]]
      set start [ord::dbu_to_microns [$box xMin]]
      set end [ord::dbu_to_microns [$box xMax]]
      if {$x < $start || $x > $end} continue
      set distance [expr {abs(($low + $high) / 2 - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $box
      }
    }
    set low [$nearest yMin]
    set high [$nearest yMax]
    set strap_width [expr {$high - $low}]
    set centre [expr {($low + $high) / 2}]
    set left [expr {max([ord::microns_to_dbu $x] - $strap_width / 2, [$die_box xMin])}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tm2 $left $low [expr {$left + $strap_width}] $high
    $bpin setPlacementStatus FIRM
    set point [format {["TopMetal2", %.2f, %.2f]} [ord::dbu_to_microns [expr {$left + $strap_width / 2}]] \
      [ord::dbu_to_microns $centre]]
    lappend entries $point
    puts "pdn: $net_name tap at $point"
  }
  puts $sources "power.sources.$net_name = \[[join $entries {, }]\]"
}
close $sources
