# Register clock balance on extracted wires

# Read the late arrival at each register clock pin of a clock, memories left out
# With several scenes defined, the timer gives a pin's arrival in the first, the slow corner's functional mode.
proc register_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property [get_lib_cells -of_objects $cell] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}

# Sum the arrivals' distances outside a window, in ps, and give the earliest and latest arrival
proc window_excess {arrivals low high} {
  set excess 0.0
  dict for {pin arrival} $arrivals {
    if {$arrival < $low} {
      set excess [expr {$excess + 1000.0 * ($low - $arrival)}]
    } elseif {$arrival > $high} {
      set excess [expr {$excess + 1000.0 * ($arrival - $high)}]
    }
  }
  set values [dict values $arrivals]
  return [list $excess [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# List the tree buffers on a register's clock path, from its leaf up through clock gates, to the first other cell
proc buffers_above {pin_name levels} {
  set buffers {}
  set pin [get_pins $pin_name]
  while {[llength $buffers] < $levels} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp $::balance_gates $master]} {
      set pin [get_pins -of_objects $cell -filter "is_clock"]
      continue
    }
    if {![string match $::balance_buffer_names [get_full_name $cell]] || ![regexp {^sg13g2_buf_(\d+)$} $master]} break
    lappend buffers [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $buffers
}

# List the moves of a tree buffer that make its edges later (+1) or earlier (-1)
# A buffer may take another drive, and a pad may go in front of it unless the net into it is held against changes.
# A pad in front of a buffer that a clock gate drives is tried like a drive. Any other is only estimated, because
# trying it takes off the routed wire of the net into the buffer, which spans a branch of the tree and comes out of
# routing again with other delays.
# Where a wire guard is set, a buffer whose input net has more routed wire than the guard takes no move: a changed
# buffer's nets are routed again, and such a net can come out with other delays.
proc clock_moves {buffer direction} {
  set moves {}
  if {[info exists ::balance_wire_guard]} {
    set wire [[[[ord::get_db_block] findInst $buffer] findITerm A] getNet]
    set routed [$wire getWire]
    if {$routed ne "NULL" && [ord::dbu_to_microns [$routed getLength]] > $::balance_wire_guard} {
      return {}
    }
  }
  regexp {^sg13g2_buf_(\d+)$} [get_property [get_cells $buffer] ref_name] -> drive
  foreach other $::balance_drives {
    if {($direction > 0 && $other < $drive) || ($direction < 0 && $other > $drive)} {
      lappend moves sg13g2_buf_$other
    }
  }
  set input [[[[ord::get_db_block] findInst $buffer] findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$direction > 0 && ![$input isDoNotTouch] && $driver ne "NULL"} {
    lappend moves [expr {[regexp $::balance_gates [[[$driver getInst] getMaster] getName]] ? "pad" : "estimated pad"}]
  }
  return $moves
}

# List the register clock pins below a tree buffer, through buffers and clock gates
proc registers_below {buffer} {
  set pins {}
  set queue [list [[[ord::get_db_block] findInst $buffer] findITerm X]]
  while {[llength $queue]} {
    set queue [lassign $queue output]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master] || [regexp $::balance_gates $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend queue $pin
          }
        }
      } else {
        lappend pins [get_full_name [sta::db_to_sta_pin $load]]
      }
    }
  }
  return $pins
}

# Estimate the arrivals with a pad in front of a buffer, which delays every register below it by the pad's delay
proc padded_arrivals {arrivals buffer} {
  foreach pin [registers_below $buffer] {
    if {[dict exists $arrivals $pin]} {
      dict set arrivals $pin [expr {[dict get $arrivals $pin] + $::balance_pad_delay}]
    }
  }
  return $arrivals
}

# Make a move on a tree buffer, and give what undoes it and the cell whose output edge it changed
proc apply_clock_move {buffer move name} {
  if {$move eq "pad"} {
    lassign [[[ord::get_db_block] findInst $buffer] getLocation] x y
    set pad [insert_buffer -buffer_cell $::balance_pad -load_pins [get_pins $buffer/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]
    set pad [get_full_name $pad]
    return [list [list pad $pad] $pad]
  }
  set master [get_property [get_cells $buffer] ref_name]
  replace_cell [get_cells $buffer] $move
  return [list [list size $buffer $master] $buffer]
}

# Take a move back
# Given no instance, remove_buffers strips every buffer of the design, clock trees included.
proc undo_clock_move {undo} {
  lassign $undo kind name master
  if {$kind eq "pad"} {
    set pad [get_cells -quiet $name]
    if {[llength $pad] != 1} {
      error "balance: pad $name not found to take out"
    }
    remove_buffers $pad
  } else {
    replace_cell [get_cells $name] $master
  }
}

# Judge a move: the arrivals' distance outside the window, their range, setup at the slow corner, hold at the fast
# corner in both modes and the slew on the changed cell's output
proc judge_clock_move {clock low high cell} {
  lassign [window_excess [register_arrivals $clock] $low $high] excess earliest latest
  set hold [expr {min([worst_slack -min -scene fast_func], [worst_slack -min -scene fast_shift])}]
  return [list $excess $earliest $latest [worst_slack -max -scene slow_func] $hold \
    [get_property [get_pins $cell/X] slew_max]]
}

# Give the worst hold slack at the fast corner in both modes
proc fast_hold {} {
  return [expr {min([worst_slack -min -scene fast_func], [worst_slack -min -scene fast_shift])}]
}

# Balance the registers of a clock by the drive of its tree buffers and by pads
# The window of the given width stands midway between the earliest and the latest arrival. The register furthest
# outside it is taken first, and each tree buffer within a few levels above it may take another drive, or a pad in
# front of it when the register is early. The move that takes the most from the total distance outside the window is
# kept, as long as no register arrives more than a small give outside the first range of arrivals, setup at the slow
# corner stays over the lower of its floor and its value at the start, hold at the fast corner over the lower of its
# floor and its value before the move, and no changed cell's output edge is slower than the tree's aim. The give lets
# a leaf take a lower drive although its siblings, on a parent net that it then loads less, come a little earlier. A
# register with no such move is left as it is. The procedure returns the names of the buffers that it changed and of
# the pads.
proc balance_register_clocks {clock width setup_floor hold_floor} {
  set arrivals [register_arrivals $clock]
  set sorted [lsort -real [dict values $arrivals]]
  set low [expr {([lindex $sorted 0] + [lindex $sorted end] - $width) / 2.0}]
  set high [expr {$low + $width}]
  lassign [window_excess $arrivals $low $high] excess earliest latest
  puts [format "balance: %s, %d registers from %.3f to %.3f ns, window %.3f to %.3f ns, %.0f ps outside" \
    [get_name $clock] [dict size $arrivals] $earliest $latest $low $high $excess]
  set first_bound [expr {$earliest - $::balance_range_give}]
  set last_bound [expr {$latest + $::balance_range_give}]
  set floor [expr {min([worst_slack -max -scene slow_func], $setup_floor)}]

  set changed {}
  set refusals 0
  set settled [dict create]
  set refused [dict create]
  for {set round 0} {$round < $::balance_moves && $excess > 0.0} {incr round} {

    # Centre the window between the earliest and latest arrival
    set low [expr {($earliest + $latest - $width) / 2.0}]
    set high [expr {$low + $width}]
    set excess [lindex [window_excess $arrivals $low $high] 0]

    # Find the register furthest outside the window that may still move
    set worst ""
    set distance 0.0
    dict for {pin arrival} $arrivals {
      if {[dict exists $settled $pin]} continue
      set outside [expr {$arrival < $low ? $low - $arrival : $arrival - $high}]
      if {$outside > $distance} {
        set worst $pin
        set distance $outside
      }
    }
    if {$worst eq ""} break
    set direction [expr {[dict get $arrivals $worst] < $low ? 1 : -1}]
    set best_excess $excess

    # Try each move of each buffer above it
    set hold_limit [expr {min([fast_hold], $hold_floor)}]
    set best ""
    foreach buffer [buffers_above $worst $::balance_levels] {
      foreach move [clock_moves $buffer $direction] {
        if {$move eq "estimated pad"} {
          if {[dict exists $refused $buffer]} continue
          lassign [window_excess [padded_arrivals $arrivals $buffer] $low $high] trial first last
          if {$trial < $best_excess - 1.0 && $first >= $first_bound && $last <= $last_bound} {
            set best [list $buffer $move]
            set best_excess $trial
          }
          continue
        }
        lassign [apply_clock_move $buffer $move balance_trial] undo cell
        lassign [judge_clock_move $clock $low $high $cell] trial first last setup hold slew
        undo_clock_move $undo
        if {$trial < $best_excess - 1.0 && $first >= $first_bound && $last <= $last_bound
            && $setup >= $floor && $hold >= $hold_limit && $slew <= $::balance_slew} {
          set best [list $buffer $move]
          set best_excess $trial
        }
      }
    }
    if {$best eq ""} {
      dict set settled $worst 1
      continue
    }

    # Keep the best move, and an estimated pad only where it holds once made
    lassign $best buffer move
    if {$move eq "estimated pad"} {
      lassign [apply_clock_move $buffer pad balance_pad] undo cell
      lassign [judge_clock_move $clock $low $high $cell] trial first last setup hold slew
      if {$trial >= $excess - 1.0 || $first < $first_bound || $last > $last_bound || $setup < $floor
          || $hold < $hold_limit || $slew > $::balance_slew} {
        undo_clock_move $undo
        dict set refused $buffer 1
        incr refusals
        puts [format "balance: a pad in front of %s refused, %.0f ps outside, range %.3f to %.3f ns, setup %.3f ns" \
          $buffer $trial $first $last $setup]
        continue
      }
      set move pad
    } else {
      lassign [apply_clock_move $buffer $move balance_pad] undo cell
    }
    lappend changed $cell
    set arrivals [register_arrivals $clock]
    lassign [window_excess $arrivals $low $high] excess earliest latest
    puts [format "balance: %s takes %s for %s, %.0f ps outside, spread %.3f ns" $buffer \
      [expr {$move eq "pad" ? "the pad $cell" : $move}] $worst $excess [expr {$latest - $earliest}]]
  }

  puts [format "balance: %s, %d moves, %d pads refused, registers from %.3f to %.3f ns, spread %.3f ns" \
    [get_name $clock] [llength $changed] $refusals $earliest $latest [expr {$latest - $earliest}]]
  return [lsort -unique $changed]
}

# Sum how far the endpoints under a setup target at the slow corner fall short of it, in ps, and list the worst
proc setup_deficit {target} {
  set deficit 0.0
  set endpoints {}
  set startpoints {}
  foreach path [find_timing_paths -path_delay max -scenes slow_func -slack_max $target -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set deficit [expr {$deficit + 1000.0 * ($target - [get_property $path slack])}]
    lappend endpoints [get_property $path endpoint]
    lappend startpoints [get_property $path startpoint]
  }
  return [list $deficit $endpoints $startpoints]
}

# Raise setup at the slow corner by the clocks of the registers that end and start the worst paths
# The worst paths under the target are taken. Each tree buffer within a few levels above their capture registers may
# take a lower drive, or a pad where a clock gate drives it, and each above their launch registers a higher drive.
# The move that takes the most from the endpoints' total shortfall is kept, as long as the worst slack does not fall,
# no register arrives outside the arrivals' range, and hold at the fast corner in both modes stays over the lower of
# its floor and its value before the move. The procedure stops at the target or with no such move, and returns the
# names of the buffers that it changed and of the pads.
proc skew_for_setup {clock target hold_floor} {
  set changed {}
  lassign [setup_deficit $target] deficit endpoints startpoints
  puts [format "skew: %d endpoints under %.3f ns at the slow corner, %.0f ps short, worst %.3f ns" \
    [llength $endpoints] $target $deficit [worst_slack -max -scene slow_func]]
  for {set round 0} {$round < $::balance_moves && $deficit > 0.0} {incr round} {
    set slack [worst_slack -max -scene slow_func]
    lassign [window_excess [register_arrivals $clock] 0.0 0.0] unused earliest latest
    set floor [expr {min([fast_hold], $hold_floor)}]

    # Collect the buffers above the capture registers of the worst paths, to come later, and above their launch
    # registers, to come earlier
    set candidates {}
    foreach endpoint [lrange $endpoints 0 [expr {$::skew_endpoints - 1}]] \
        startpoint [lrange $startpoints 0 [expr {$::skew_endpoints - 1}]] {
      foreach pin [list $endpoint $startpoint] direction {1 -1} {
        set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "is_clock"]
        if {[llength $clock_pin] != 1} continue
        foreach buffer [buffers_above [get_full_name $clock_pin] $::balance_levels] {
          if {[list $buffer $direction] ni $candidates} {
            lappend candidates [list $buffer $direction]
          }
        }
      }
    }

    # Try each move
    set best ""
    set best_deficit $deficit
    foreach candidate $candidates {
      lassign $candidate buffer direction
      foreach move [clock_moves $buffer $direction] {
        if {$move eq "estimated pad"} continue
        lassign [apply_clock_move $buffer $move skew_trial] undo cell
        lassign [judge_clock_move $clock 0.0 0.0 $cell] unused first last setup hold slew
        if {$setup >= $slack - 1e-4 && $first >= $earliest - 1e-4 && $last <= $latest + 1e-4 && $hold >= $floor
            && $slew <= $::balance_slew} {
          set trial [lindex [setup_deficit $target] 0]
          if {$trial < $best_deficit - 1.0} {
            set best [list $buffer $move]
            set best_deficit $trial
          }
        }
        undo_clock_move $undo
      }
    }
    if {$best eq ""} {
      puts "skew: no move shortens the shortfall"
      break
    }

    # Keep the best move
    lassign $best buffer move
    lassign [apply_clock_move $buffer $move skew_pad] undo cell
    lappend changed $cell
    lassign [setup_deficit $target] deficit endpoints startpoints
    puts [format "skew: %s takes %s, %d endpoints %.0f ps short, worst %.3f ns" $buffer \
      [expr {$move eq "pad" ? "the pad $cell" : $move}] [llength $endpoints] $deficit \
      [worst_slack -max -scene slow_func]]
  }
  puts [format "skew: %d moves, worst setup %.3f ns at the slow corner" [llength $changed] \
    [worst_slack -max -scene slow_func]]
  return [lsort -unique $changed]
}

# Give the mean late arrival at the registers below a trunk tap
proc tap_mean {tap arrivals} {
  set sum 0.0
  set count 0
  foreach pin [registers_below $tap] {
    if {[dict exists $arrivals $pin]} {
      set sum [expr {$sum + [dict get $arrivals $pin]}]
      incr count
    }
  }
  if {$count == 0} {
    error "trunk: no register below $tap"
  }
  return [expr {$sum / $count}]
}

# List the pads in front of a branch head, from the trunk down to the head
proc head_pads {head} {
  set pads {}
  set inst [[ord::get_db_block] findInst $head]
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    set pads [linsert $pads 0 [$inst getName]]
  }
  return $pads
}

# Lift or set the hold against changes on a trunk cell and the clock nets on its pins
proc hold_trunk_cell {name held} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch $held
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
      [$pin getNet] setDoNotTouch $held
    }
  }
}

# Make a move on the pads in front of a head, and give the move that undoes it and the names of the new pad or the
# joined net
# A pad, counted from the trunk, may take another drive, a pad that another pad drives may come out, and a pad may go
# in front of the head or of a pad. The repair's remove_buffers refuses a pad of the held trunk, so a pad comes out by
# moving its load onto its input net.
proc apply_trunk_move {branch head move} {
  set block [ord::get_db_block]
  set pads [head_pads $head]
  lassign $move kind index master
  if {$kind eq "size"} {
    set name [lindex $pads $index]
    set old [[[$block findInst $name] getMaster] getName]
    hold_trunk_cell $name 0
    replace_cell [get_cells $name] $master
    hold_trunk_cell $name 1
    return [list [list size $index $old] {} {}]
  }
  if {$kind eq "remove"} {
    set inst [$block findInst [lindex $pads $index]]
    set old [[$inst getMaster] getName]
    set load [lindex [lmap pin [[[$inst findITerm X] getNet] getITerms] \
      {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    set joined [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set load_inst [[$load getInst] getName]
    hold_trunk_cell [$inst getName] 0
    hold_trunk_cell $load_inst 0
    $load disconnect
    $load connect $joined
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    hold_trunk_cell $load_inst 1
    return [list [list insert $index $old] {} [$joined getName]]
  }
  if {$kind eq "insert"} {
    set load [$block findInst [expr {$index < [llength $pads] ? [lindex $pads $index] : $head}]]
    set driver [[[[$load findITerm A] getNet] getFirstOutput] getInst]
    lassign [$load getLocation] x y
    hold_trunk_cell [$driver getName] 0
    hold_trunk_cell [$load getName] 0
    set pad [get_full_name [insert_buffer -buffer_cell $master -load_pins [get_pins [$load getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_pad_$branch \
      -net_name clock_pad_${branch}_net]]
    foreach name [list [$driver getName] [$load getName] $pad] {
      hold_trunk_cell $name 1
    }
    [$block findInst $pad] setPlacementStatus PLACED
    return [list [list remove $index] $pad {}]
  }
  error "trunk: unknown move $move"
}

# List the moves of the pads in front of a head that make its registers later (+1) or earlier (-1): the drives alone,
# or the pads that may come out or go in as well
proc trunk_moves {head direction structural} {
  set moves {}
  set pads [head_pads $head]
  for {set index 0} {$index < [llength $pads]} {incr index} {
    regexp {^sg13g2_buf_(\d+)$} [get_property [get_cells [lindex $pads $index]] ref_name] -> drive
    foreach other $::trunk_pad_drives {
      if {($direction > 0 && $other < $drive) || ($direction < 0 && $other > $drive)} {
        lappend moves [list size $index sg13g2_buf_$other]
      }
    }
  }
  if {!$structural} {
    return $moves
  }
  if {$direction < 0} {
    for {set index 1} {$index < [llength $pads]} {incr index} {
      lappend moves [list remove $index]
    }
  } else {
    lappend moves [list insert [llength $pads] $::trunk_pad]
  }
  return $moves
}

# Balance the trunk's branches on the extracted wires
# The tree stage pads every branch to one arrival on estimated wires, and the routed wires put some branches later than
# others. Each branch is brought toward the mean arrival at the registers of the reference branch by the pads in front
# of its head, until it is within a tolerance. The move that brings the branch's mean nearest is kept while it gains
# over 5 ps, setup at the slow corner stays over the lower of its floor and its value at the start, and hold at the fast
# corner over the lower of its floor and its value before the move. A pad's drive is tried first, and pads come out or
# go in only where no drive brings the branch nearer. A trial that takes a pad out puts a new one back, so every pad
# that went in and every net that a removal joined are routed again. The procedure returns the names of the pads that it
# changed or put in and of the nets that removals joined.
proc balance_trunk_branches {clock taps reference setup_floor hold_floor} {
  set arrivals [register_arrivals $clock]
  set target [tap_mean [dict get $taps $reference] $arrivals]
  set floor [expr {min([worst_slack -max -scene slow_func], $setup_floor)}]
  puts [format "trunk: %s's registers at %.3f ns on average, setup %.3f ns, hold %.3f ns" $reference $target \
    [worst_slack -max -scene slow_func] [fast_hold]]
  set changed {}
  set joined {}
  dict for {branch tap} $taps {
    if {$branch eq $reference} continue
    set head clock_$branch
    set mean [tap_mean $tap $arrivals]
    puts [format "trunk: %s at %.3f ns, %.3f ns off, pads %s" $branch $mean [expr {$mean - $target}] \
      [lmap pad [head_pads $head] {get_property [get_cells $pad] ref_name}]]
    for {set round 0} {$round < $::trunk_moves && abs($mean - $target) > $::trunk_tolerance} {incr round} {
      set off [expr {$mean - $target}]
      set direction [expr {$off < 0 ? 1 : -1}]
      set hold_limit [expr {min([fast_hold], $hold_floor)}]
      set best ""
      set best_off [expr {abs($off) - 0.005}]
      foreach structural {0 1} {
        if {$best ne ""} break
        foreach move [trunk_moves $head $direction $structural] {
          if {$structural && [lindex $move 0] eq "size"} continue
          lassign [apply_trunk_move $branch $head $move] undo pad net
          set trial [expr {[tap_mean $tap [register_arrivals $clock]] - $target}]
          set setup [worst_slack -max -scene slow_func]
          set hold [fast_hold]
          lassign [apply_trunk_move $branch $head $undo] - pad_back net_back
          lappend changed {*}$pad_back
          lappend joined {*}$net_back
          if {abs($trial) < $best_off && $setup >= $floor - 1e-4 && $hold >= $hold_limit - 1e-4} {
            set best $move
            set best_off [expr {abs($trial)}]
          }
        }
      }
      if {$best eq ""} break
      lassign [apply_trunk_move $branch $head $best] undo pad net
      lappend changed {*}$pad
      lappend joined {*}$net
      if {[lindex $best 0] eq "size"} {
        lappend changed [lindex [head_pads $head] [lindex $best 1]]
      }
      set arrivals [register_arrivals $clock]
      set mean [tap_mean $tap $arrivals]
      puts [format "trunk: %s takes %s, now at %.3f ns, %.3f ns off, setup %.3f ns, hold %.3f ns" $branch $best \
        $mean [expr {$mean - $target}] [worst_slack -max -scene slow_func] [fast_hold]]
    }
    puts [format "trunk: %s ends at %.3f ns with pads %s" $branch $mean \
      [lmap pad [head_pads $head] {get_property [get_cells $pad] ref_name}]]
  }

  # Free the changed pads for legalization, since the trunk's cells are fixed
  set block [ord::get_db_block]
  set changed [lmap name [lsort -unique $changed] {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
  foreach name $changed {
    [$block findInst $name] setPlacementStatus PLACED
  }
  set joined [lmap name [lsort -unique $joined] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
  return [list $changed $joined]
}
