# Core clock trunk and the sample clock's taps, for a top level's clock_trees.tcl
# The caller sets block_db, trunk_buffer, the tree settings of its cts.tcl, trunk_cells, trunk_nets, head_cell,
# head_net, taps, feed_pins, row_height and partition(0..3) as {left bottom right top} in microns.

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Make one trunk cell at a point, driving a new net
proc trunk_cell {name master point input_net} {
  set inst [odb::dbInst_create $::block_db [[ord::get_db] findMaster $master] $name]
  lassign $point x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block_db ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

# Put a branch head at a point
proc add_head {branch point input_net} {
  dict set ::head_net $branch [trunk_cell clock_$branch $::trunk_buffer $point $input_net]
  dict set ::head_cell $branch [lindex $::trunk_cells end]
}

# Move each clock gate to the centre of its registers and build each gate's subtree alone
proc build_gate_trees {gates} {
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      lassign [$pin getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
  detailed_placement

  set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $::tree_buffers -root_buf $::gate_buffer -no_inverters \
    -sink_clustering_size $::cluster_size -sink_clustering_max_diameter $::cluster_diameter -max_slew $::clock_slew
  buffer_gate_loads
}

# Give the sample clock a tap for each partition's sample registers
# Left to itself, the tree builder clustered one partition's sample registers with another's when they lay within
# reach, and the long wire between them put a leaf 0.4 ns late. Each group's driver stands at its registers' centre
# and its own feed from the pin runs there on the trunk's layers. Each partition's sample pin hangs on its group's
# tap, as a sink with the view's insertion delay.
proc build_sample_trees {} {
  set sample_net [[$::block_db findBTerm sample_clk] getNet]
  set sample_pin_box [[lindex [[$::block_db findBTerm sample_clk] getBPins] 0] getBBox]
  set sample_pin_point [list [microns [expr {([$sample_pin_box xMin] + [$sample_pin_box xMax]) / 2}]] \
    [expr {[microns [$sample_pin_box yMax]] + 2.0}]]
  set sample_pins [dict create]
  foreach pin [$sample_net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] eq "iqe_channel"} {
      regexp {([0-9]+)$} [$inst getName] -> index
      dict lappend sample_pins sample$index $pin
      continue
    }
    lassign [$pin getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set best ""
    set best_distance 1e30
    foreach index {0 1 2 3} {
      lassign $::partition($index) partition_left partition_bottom partition_right
      set distance [expr {abs($x - ($partition_left + $partition_right) / 2) + abs($y - $partition_bottom)}]
      if {$distance < $best_distance} {
        set best sample$index
        set best_distance $distance
      }
    }
    dict lappend sample_pins $best $pin
  }
  set row 0
  foreach group {sample0 sample1 sample2 sample3} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pin [dict get $sample_pins $group] {
      if {[[[$pin getInst] getMaster] getName] eq "iqe_channel"} continue
      lassign [$pin getAvgXY] found x y
      set sum_x [expr {$sum_x + [microns $x]}]
      set sum_y [expr {$sum_y + [microns $y]}]
      incr count
    }
    lassign $sample_pin_point x y
    add_head $group [list $x [expr {$y + $row * $::row_height}]] $sample_net
    incr row
    set tap [trunk_cell clock_${group}_driver $::trunk_buffer [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      [dict get $::head_net $group]]
    dict set ::taps $group $tap
    foreach pin [dict get $sample_pins $group] {
      $pin disconnect
      $pin connect $tap
    }
  }
  detailed_placement
  global_connect
  foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
  }
  keep_nets_on_layers [lmap net [trunk_nets] {$net getName}] [join $::trunk_layers -]
  clock_tree_synthesis -clk_nets [lmap group {sample0 sample1 sample2 sample3} {[dict get $::taps $group] getName}] \
    -buf_list $::tree_buffers -root_buf $::root_buffer -no_inverters -sink_clustering_size $::cluster_size \
    -sink_clustering_max_diameter $::cluster_diameter -max_slew $::clock_slew -max_skew $::clock_skew
}

# Registers of a group, through the tree and its gates
proc group_registers {net} {
  set registers {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::clock_tree_masters $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[group_registers [$output getNet]]
        }
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
  return $registers
}

# Read the partition view's clock insertion delay at an edge
# The view gives the core clock's path to the partition's registers as a table over the edge at the pin.
proc view_insertion {edge} {
  set view [lsearch -inline -glob $::env(FLOW_LIBS_SLOW) *iqe_channel*]
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> \
      template values]} {
    error "clock trunk: no insertion delay for core_clk in $view"
  }
  set start [string first "lu_table_template($template)" $text]
  regexp -start $start {index_1\("([^"]+)"\)} $text -> edges
  set edges [split $edges ,]
  set values [split $values ,]
  for {set index 1} {$index < [llength $edges] - 1 && $edge > [lindex $edges $index]} {incr index} {}
  set low [lindex $edges [expr {$index - 1}]]
  set high [lindex $edges $index]
  set share [expr {($edge - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$index - 1}]] * (1 - $share) + [lindex $values $index] * $share}]
}

# Read each branch's arrival: a group's mean at its registers, a partition pin's plus its view's insertion delay
proc branch_arrivals {branches} {
  set arrivals [dict create]
  foreach branch $branches {
    if {[dict exists $::taps $branch]} {
      set sum 0.0
      set registers [group_registers [dict get $::taps $branch]]
      foreach name $registers {
        set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
      }
      dict set arrivals $branch [expr {$sum / [llength $registers]}]
      continue
    }
    set latest 0.0
    foreach name [dict get $::feed_pins $branch] {
      set edge [get_property [get_pins $name] slew_max]
      set arrival [expr {[get_property [get_pins $name] arrival_max_rise] + [view_insertion $edge]}]
      set latest [expr {max($latest, $arrival)}]
    }
    dict set arrivals $branch $latest
  }
  return $arrivals
}

# Pads of a branch, in the order they were put in
proc branch_pads {branch} {
  set found {}
  foreach inst [$::block_db getInsts] {
    if {[regexp "^clock_pad_${branch}(\[0-9\]+)\$" [$inst getName] -> number]} {
      lappend found [list $number $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Pad each branch at its head to the latest branch
# Each round puts in front of a head as many buffers as its shortfall takes at the delay that a pad had last round,
# rounding down. Then up to three rounds trim what is left over 15 ps by giving one more pad a weaker or a stronger
# buffer, kept only where it brings the branch nearer. The partitions' pins are padded to the common arrival less
# their view's insertion delay.
proc pad_branches {name branches} {
  set pad_delay [dict create]
  set pads [dict create]
  foreach branch $branches {
    dict set pad_delay $branch $::pad_estimate
    dict set pads $branch 0
  }
  for {set round 1} {$round <= 4} {incr round} {
    estimate_wires placement
    set arrivals [branch_arrivals $branches]
    if {$round == 1} {
      set common [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set added 0
    dict for {branch arrival} $arrivals {
      puts [format "clock trunk: %s round %d, %s at %.3f ns, %.3f short of %.3f, %d pads" $name $round $branch \
        $arrival [expr {$common - $arrival}] $common [dict get $pads $branch]]
      if {$round > 1 && [dict get $last_pads $branch] != [dict get $pads $branch]} {
        set step [expr {($arrival - [dict get $last_arrivals $branch]) / \
          ([dict get $pads $branch] - [dict get $last_pads $branch])}]
        if {$step > 0.02} {
          dict set pad_delay $branch $step
        }
      }
      set count [expr {int(floor(($common - $arrival) / [dict get $pad_delay $branch] + 0.3))}]
      set head [dict get $::head_cell $branch]
      for {set pad 0} {$pad < $count} {incr pad} {
        lassign [$head getLocation] x y
        insert_buffer -load_pins [list "[$head getName]/A"] -buffer_cell $::pad_cell \
          -location [list [microns $x] [microns $y]] -buffer_name clock_pad_$branch -net_name clock_pad_${branch}_net
        dict incr pads $branch
        incr added
      }
    }
    set last_arrivals $arrivals
    set last_pads $pads
    if {$added == 0} break
    detailed_placement
    global_connect
  }

  # Trim the rest by the pads' strength
  set tried [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    set swaps [dict create]
    dict for {branch arrival} $arrivals {
      set left [expr {$common - $arrival}]
      if {abs($left) <= 0.015} continue
      set cell [expr {$left > 0 ? $::pad_slower : $::pad_faster}]
      foreach pad [branch_pads $branch] {
        if {[[$pad getMaster] getName] ne $::pad_cell || [dict exists $tried [$pad getName]]} continue
        dict set tried [$pad getName] 1
        dict set swaps $branch [list $pad [[$pad getMaster] getName] $left]
        replace_cell [$pad getName] $cell
        break
      }

      # Weaken the head of a branch that is early with no pad left to trim
      set head [dict get $::head_cell $branch]
      if {![dict exists $swaps $branch] && $left > 0 && ![dict exists $tried [$head getName]]} {
        dict set tried [$head getName] 1
        dict set swaps $branch [list $head [[$head getMaster] getName] $left]
        replace_cell [$head getName] $::head_slower
      }
    }
    if {![dict size $swaps]} break
    estimate_wires placement
    set arrivals [branch_arrivals $branches]
    dict for {branch swap} $swaps {
      lassign $swap pad master left
      set now [expr {$common - [dict get $arrivals $branch]}]
      if {abs($now) >= abs($left)} {
        replace_cell [$pad getName] $master
        dict set arrivals $branch [expr {$common - $left}]
        set now $left
      }
      puts [format "clock trunk: %s trim %d, %s %.3f short of %.3f" $name $round $branch $now $common]
    }
  }
  detailed_placement
  global_connect
  return $common
}


# Hold the trunk and its pads as built
# The later repairs may neither move, size nor buffer them.
proc hold_trunk {} {
  foreach inst [$::block_db getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
      lappend ::trunk_cells $inst
    }
  }
  foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        [$pin getNet] setDoNotTouch 1
      }
    }
  }
  puts "clock trunk: [llength $::trunk_cells] trunk cells and pads held"
}
