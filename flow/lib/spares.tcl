# Spare cells

# Name the cells of a group
set spare_cells {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_2 2
  sg13g2_mux2_1 1
  sg13g2_a21oi_1 1
  sg13g2_buf_4 1
  sg13g2_sdfrbpq_1 2
}

# Set the flop pins tied high, the clock port and the rows of a group
set spare_high_pins {RESET_B}
set spare_clock_port core_clk
set spare_rows 2

# Give each tie cell at most the Liberty's default fanout of 8 pins, so that repair finds nothing to buffer on a tie
# net
set spare_tie_fanout 8

# Lay out a group: its width and, for each cell, its master, name, row and offset from the left edge
# Ties are counted from the input pins that they serve. Cells go widest first into the row filled least so far.
proc spare_layout {} {
  set db [ord::get_db]
  set entries {}
  set low 0
  set high 0
  dict for {master_name count} $::spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    regsub {^[^_]+_} $master_name "" kind
    for {set index 0} {$index < $count} {incr index} {
      lappend entries [list $master_name ${kind}_$index [$master getWidth]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getName] in $::spare_high_pins} {
          incr high
        } else {
          incr low
        }
      }
    }
  }
  foreach {tie loads} [list $::tie_low $low $::tie_high $high] {
    set master_name [lindex $tie 0]
    regsub {^[^_]+_} $master_name "" kind
    set width [[$db findMaster $master_name] getWidth]
    for {set index 0} {$index < ($loads + $::spare_tie_fanout - 1) / $::spare_tie_fanout} {incr index} {
      lappend entries [list $master_name ${kind}_$index $width]
    }
  }

  set used [lrepeat $::spare_rows 0]
  set cells {}
  foreach entry [lsort -integer -decreasing -index 2 $entries] {
    lassign $entry master_name name width
    set row [lsearch -exact $used [tcl::mathfunc::min {*}$used]]
    lappend cells [list $master_name $name $row [lindex $used $row]]
    lset used $row [expr {[lindex $used $row] + $width}]
  }
  list [tcl::mathfunc::max {*}$used] $cells
}

# Find the free place nearest a point for a footprint of the given width and rows
# Rows that abut vertically and overlap form a stack. A place is free when no fixed cell, macro, blockage or box
# of the extra list overlaps it. The search widens until it finds one. Returns the left edge and the rows from the
# bottom, in database units.
proc spare_spot {x y width {extra {}}} {
  set block [ord::get_db_block]
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]

  # Collect obstacles
  set obstacles $extra
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Stack the rows
  set stacks {}
  set by_bottom {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend stacks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [list $row]]
    dict lappend by_bottom [$box yMin] $row
  }
  for {set level 1} {$level < $::spare_rows} {incr level} {
    set taller {}
    foreach stack $stacks {
      lassign $stack low high bottom top rows
      if {![dict exists $by_bottom $top]} continue
      foreach row [dict get $by_bottom $top] {
        set box [$row getBBox]
        set start [expr {max($low, [$box xMin])}]
        set end [expr {min($high, [$box xMax])}]
        if {$end - $start >= $width} {
          lappend taller [list $start $end $bottom [$box yMax] [concat $rows [list $row]]]
        }
      }
    }
    set stacks $taller
  }

  # Try places by distance, within a radius that doubles
  set die [$block getDieArea]
  set reach [expr {max([$die dx], [$die dy])}]
  for {set radius [ord::microns_to_dbu 100]} {$radius < 2 * $reach} {set radius [expr {2 * $radius}]} {
    set candidates {}
    foreach stack $stacks {
      lassign $stack low high bottom top rows
      set centre_y [expr {($bottom + $top) / 2}]
      if {abs($centre_y - $target_y) > $radius || $high - $low < $width} continue
      set base_row [lindex $rows 0]
      set origin [lindex [$base_row getOrigin] 0]
      set site [$base_row getSpacing]
      set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($high - $width - $origin) / $site) * $site}]
      set step [expr {4 * $site}]
      set start [expr {max($first, $target_x - $width / 2 - $radius)}]
      set start [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
      set end [expr {min($last, $target_x - $width / 2 + $radius)}]
      for {set left $start} {$left <= $end} {incr left $step} {
        set distance [expr {hypot($left + $width / 2 - $target_x, $centre_y - $target_y)}]
        lappend candidates [list $distance $left $bottom $top $rows]
      }
      set nearest [expr {$origin + round(double($target_x - $width / 2 - $origin) / $site) * $site}]
      if {$nearest >= $first && $nearest <= $last} {
        set distance [expr {hypot($nearest + $width / 2 - $target_x, $centre_y - $target_y)}]
        lappend candidates [list $distance $nearest $bottom $top $rows]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance left bottom top rows
      set right [expr {$left + $width}]
      set free 1
      foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $left $rows]
      }
    }
  }
  error [format "spares: no free place near %.2f %.2f" $x $y]
}

# Choose the group sites of a level, each a name and a centre on free rows in microns
# The channel takes the centre of each quadrant of its core. The top level takes its own region, the upper arm
# right of the partitions, and splits its rows into four parts of equal row area, first across at the median
# height and then each half at its median x, with each group at the centroid of its part's rows.
proc spare_sites {level} {
  set block [ord::get_db_block]
  switch -- $level {
    iqe_channel {
      set core [$block getCoreArea]
      set targets {}
      foreach {name x_share y_share} {lower_left 0.25 0.25 lower_right 0.75 0.25 upper_left 0.25 0.75
          upper_right 0.75 0.75} {
        lappend targets $name [ord::dbu_to_microns [expr {round([$core xMin] + $x_share * [$core dx])}]] \
          [ord::dbu_to_microns [expr {round([$core yMin] + $y_share * [$core dy])}]]
      }
    }
    sorgue_iqe {
      set targets [spare_region_quarters [spare_top_region]]
    }
    default {
      error "spares: no sites for $level"
    }
  }

  # Move each site onto free rows, clear of the groups before it
  lassign [spare_layout] width
  set groups {}
  set taken {}
  foreach {name x y} $targets {
    lassign [spare_spot $x $y $width $taken] left rows
    set bottom [[[lindex $rows 0] getBBox] yMin]
    set top [[[lindex $rows end] getBBox] yMax]
    lappend taken [list $left $bottom [expr {$left + $width}] $top]
    lappend groups [list $name [ord::dbu_to_microns [expr {$left + $width / 2}]] \
      [ord::dbu_to_microns [expr {($bottom + $top) / 2}]]]
    puts [format "spares: site %s near %.2f %.2f at %.2f %.2f" $name $x $y [lindex $groups end 1] [lindex $groups end 2]]
  }
  return $groups
}

# Find the top level's own region, in database units
# In the L the outline is the bounding box less its upper-right quadrant, so the notch's inner corner is the one
# corner of the outline that lies on no side of the box. In the rectangle the region is the column between the left
# and right partitions, over the whole height.
proc spare_top_region {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set corner ""
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
      set corner $point
    }
  }
  if {$corner eq ""} {
    set left [$die xMin]
    set right [$die xMax]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "iqe_channel"} continue
      set box [$inst getBBox]
      if {[$box xMax] < ([$die xMin] + [$die xMax]) / 2} {
        set left [expr {max($left, [$box xMax])}]
      } else {
        set right [expr {min($right, [$box xMin])}]
      }
    }
    if {$left >= $right} {
      error "spares: the outline has neither a notch nor a column between partitions"
    }
    return [list $left [$die yMin] $right [$die yMax]]
  }
  lassign $corner notch_x notch_y
  set left [$die xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "iqe_channel"} continue
    set box [$inst getBBox]
    if {[$box yMax] > $notch_y && [$box xMax] <= $notch_x} {
      set left [expr {max($left, [$box xMax])}]
    }
  }
  list $left $notch_y $notch_x [$die yMax]
}

# Split the rows of a region into four parts of equal area and return their centroids in microns
proc spare_region_quarters {region} {
  lassign $region region_x0 region_y0 region_x1 region_y1
  set pieces {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x0 [expr {max([$box xMin], $region_x0)}]
    set x1 [expr {min([$box xMax], $region_x1)}]
    if {$x1 <= $x0 || [$box yMin] < $region_y0 || [$box yMax] > $region_y1} continue
    lappend pieces [list $x0 [$box yMin] $x1 [$box yMax]]
  }
  if {![llength $pieces]} {
    error "spares: no rows in the region"
  }

  # Split across at the median height
  set total [spare_area $pieces]
  set sum 0
  set lower {}
  set upper {}
  foreach piece [lsort -integer -index 1 $pieces] {
    if {$sum < $total / 2} {
      lappend lower $piece
    } else {
      lappend upper $piece
    }
    set sum [expr {$sum + [spare_area [list $piece]]}]
  }

  # Split each half at its median x
  set targets {}
  foreach half [list $lower $upper] names {{lower_left lower_right} {upper_left upper_right}} {
    set half_area [spare_area $half]
    set low $region_x0
    set high $region_x1
    while {$high - $low > 1} {
      set middle [expr {($low + $high) / 2}]
      if {[spare_area [spare_clip $half $region_x0 $middle]] < $half_area / 2} {
        set low $middle
      } else {
        set high $middle
      }
    }
    foreach part [list [spare_clip $half $region_x0 $high] [spare_clip $half $high $region_x1]] name $names {
      set area [spare_area $part]
      set sum_x 0.0
      set sum_y 0.0
      foreach piece $part {
        lassign $piece x0 y0 x1 y1
        set piece_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        set sum_x [expr {$sum_x + $piece_area * ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + $piece_area * ($y0 + $y1) / 2}]
      }
      lappend targets $name [ord::dbu_to_microns [expr {round($sum_x / $area)}]] \
        [ord::dbu_to_microns [expr {round($sum_y / $area)}]]
    }
  }
  return $targets
}

# Sum the area of row pieces
proc spare_area {pieces} {
  set area 0.0
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

# Clip row pieces to a span of x
proc spare_clip {pieces low high} {
  set clipped {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set x0 [expr {max($x0, $low)}]
    set x1 [expr {min($x1, $high)}]
    if {$x1 > $x0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  return $clipped
}

# Place a group of spare cells at each site
# Every cell is fixed on the rows nearest its site. Inputs go to tie cells, low but for the flops' resets, and
# outputs stay open. The flops' clocks join the core clock net, so the tree builder gives them a leaf like any
# register. Every cell but the flops is dont_touch, so that repair neither removes nor resizes it. The flops stay
# free of it, because the tree builder stops on a dont_touch flop.
proc place_spares {prefix groups} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock_port [$block findBTerm $::spare_clock_port]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares: no net on port $::spare_clock_port"
  }
  set clock_net [$clock_port getNet]
  lassign [spare_layout] width cells
  set total 0
  set flops 0

  foreach group $groups {
    lassign $group name x y
    lassign [spare_spot $x $y $width] left rows

    # Make and fix the cells
    set insts {}
    foreach cell $cells {
      lassign $cell master_name cell_name row offset
      set inst_name ${prefix}_${name}_$cell_name
      if {[$block findInst $inst_name] ne "NULL"} {
        error "spares: $inst_name exists"
      }
      set inst [odb::dbInst_create $block [$db findMaster $master_name] $inst_name]
      set row_object [lindex $rows $row]
      $inst setOrient [$row_object getOrient]
      $inst setLocation [expr {$left + $offset}] [[$row_object getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend insts $inst
    }

    # Sort the inputs by the level that holds them
    set low_pins {}
    set high_pins {}
    set low_ties {}
    set high_ties {}
    set kept {}
    foreach inst $insts {
      set master_name [[$inst getMaster] getName]
      if {$master_name eq [lindex $::tie_low 0]} {
        lappend low_ties $inst
        lappend kept $inst
        continue
      }
      if {$master_name eq [lindex $::tie_high 0]} {
        lappend high_ties $inst
        lappend kept $inst
        continue
      }
      set flop 0
      foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getSigType] eq "CLOCK"} {
          $pin connect $clock_net
          set flop 1
        } elseif {[$mterm getSigType] eq "SIGNAL"} {
          if {[$mterm getName] in $::spare_high_pins} {
            lappend high_pins $pin
          } else {
            lappend low_pins $pin
          }
        }
      }
      if {$flop} {
        incr flops
      } else {
        lappend kept $inst
      }
    }

    # Tie the inputs, a tie cell to every eight
    foreach pins [list $low_pins $high_pins] ties [list $low_ties $high_ties] tie [list $::tie_low $::tie_high] \
        level {low high} {
      set index 0
      foreach tie_inst $ties {
        set net [odb::dbNet_create $block ${prefix}_${name}_${level}_$index]
        [$tie_inst findITerm [lindex $tie 1]] connect $net
        foreach pin [lrange $pins [expr {$index * $::spare_tie_fanout}] \
            [expr {($index + 1) * $::spare_tie_fanout - 1}]] {
          $pin connect $net
        }
        $net setDoNotTouch 1
        incr index
      }
    }

    # Keep all but the flops from repair
    # This comes last, because the database refuses to connect a pin of a dont_touch cell.
    foreach inst $kept {
      $inst setDoNotTouch 1
    }

    set bottom [ord::dbu_to_microns [[[lindex $rows 0] getBBox] yMin]]
    puts [format "spares: %s, %d cells at %.2f %.2f to %.2f %.2f, %d inputs tied low and %d high" $name \
      [llength $insts] [ord::dbu_to_microns $left] $bottom [ord::dbu_to_microns [expr {$left + $width}]] \
      [ord::dbu_to_microns [[[lindex $rows end] getBBox] yMax]] [llength $low_pins] [llength $high_pins]]
    incr total [llength $insts]
  }
  global_connect
  puts "spares: [llength $groups] groups, $total cells, $flops of them flops"
  return $total
}

# Count the spare cells, by name
proc spare_count {{prefix spare}} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
