# Channel clock tree settings

# Tree cells
# Every root, that of each gated tree included, takes drive 8, the drive
# that a buffer behind a gate may have. With drive-16 roots the buffers
# behind the gates were set to drive 8 after the trees were balanced, which
# moved the gated groups by up to 0.05 ns against the rest of the tree.
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_8
set tree_cells {^sg13g2_buf_}

# Clock gates and the buffer that each drives
set gate_cell sg13g2_slgcp_1
set gate_buffer sg13g2_buf_8

# Leaves and edges
# The Liberty fanout limit of 8 holds on clock nets too, so a leaf drives
# at most 8 registers. Sign-off allows 150 ps at the clock pins at the
# typical corner, and the cells' edges are about 1.5 times slower at the
# slow corner, so the tree aims at 0.20 ns there.
# Eight registers span about 50 um at the channel's register density, so a
# leaf may span 100 um. At 50 um most leaves held three or four registers, and
# the tree had twice the buffers and a quarter more power.
set cluster_size 8
set cluster_diameter 100
set clock_slew 0.20
set clock_skew 0.15

# Memory clock pins, joined to the register tree after it is built
set macro_clock_pins {A_CLK B_CLK}

# Repair margins
# Hold into the memories' write pins needs margin at both corners.
set setup_margin 0.05
set hold_margin 0.10

# Balance of the built tree
# Registers within the window of the median arrival are left alone. A branch
# is only moved to one of the nearest nets whose driver stands within the
# reach of its input.
set balance_window 0.010
set balance_reach 150
set balance_candidates 5
set balance_moves 120

# Memory outlines, in microns
proc memory_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
  return $boxes
}

# Whether a memory stands between two points, so that a wire between them
# has to run round the end of the memory stack
proc across_memory {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach box $::memory_boxes {
    lassign $box left bottom right top
    if {max($x0, $x1) < $right && min($x0, $x1) > $left && $bottom > min($y0, $y1) && $top < max($y0, $y1)} {
      return 1
    }
  }
  return 0
}

proc pin_point {pin} {
  lassign [$pin getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc input_loads {net} {
  return [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
}

# Stand each gate whose tree crosses the memory stack at the open end of the stack
# The tree builder places a gate at the middle of its registers. For a group with registers on both sides of the
# memories (the multipliers' operands) that middle lies in one band, and the root net of the gated tree runs round the
# end of the stack to the other. Routed, that net was 1.0 mm long, and the group came out of extraction 0.06 ns later
# than the tree stage had it. From the open end the same net reaches both bands directly.
proc place_crossing_gates {} {
  set moved 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ne $::gate_cell} continue
    set loads [input_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    set root [[$buffer findITerm X] getNet]
    set driver [pin_point [$root getFirstOutput]]
    set points [lmap pin [input_loads $root] {pin_point $pin}]
    if {![llength [lmap point $points {expr {[across_memory $driver $point] ? 1 : [continue]}}]]} continue

    set low [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
    set high [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
    set end 0.0
    set bottom 1e9
    set top 0.0
    foreach box $::memory_boxes {
      lassign $box left box_bottom right box_top
      if {$box_bottom > $low && $box_top < $high} {
        set end [expr {max($end, $right)}]
        set bottom [expr {min($bottom, $box_bottom)}]
        set top [expr {max($top, $box_top)}]
      }
    }
    set x [expr {$end + 8.0}]
    set y [expr {($bottom + $top) / 2.0}]
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setLocation [ord::microns_to_dbu [expr {$x + 6.0}]] [ord::microns_to_dbu $y]
    puts [format "cts: %s and %s moved to the open end of the memories at (%.1f, %.1f)" \
      [$gate getName] [$buffer getName] $x $y]
    incr moved
  }
  if {$moved} {
    detailed_placement
  }
}

# Record the tree below a net: each buffer's and gate's parent, domain (the
# gate above it, or none) and registers, each register clock pin's leaf, and
# the nets of each domain
proc walk_clock_tree {net parent domain} {
  dict lappend ::balance_nets $domain $net
  set registers {}
  foreach pin [input_loads $net] {
    set inst [$pin getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp $::tree_cells $master] || $master eq $::gate_cell} {
      dict set ::balance_parent $name $parent
      dict set ::balance_domain $name $domain
      set below [walk_clock_tree [output_of $name] $name [expr {$master eq $::gate_cell ? $name : $domain}]]
      dict set ::balance_below $name $below
      lappend registers {*}$below
    } elseif {![[$inst getMaster] isBlock]} {
      set clock_pin [get_pins $name/[[$pin getMTerm] getName]]
      lappend registers $clock_pin
      dict set ::balance_leaf [get_full_name $clock_pin] $parent
    }
  }
  return $registers
}

proc read_clock_tree {} {
  set ::balance_parent [dict create]
  set ::balance_domain [dict create]
  set ::balance_below [dict create]
  set ::balance_leaf [dict create]
  set ::balance_nets [dict create]
  set ::balance_registers [walk_clock_tree [[[ord::get_db_block] findBTerm core_clk] getNet] "" ""]
}

# Registers whose arrival a move of a branch can change: those below the
# branch's driver, and below the driver of the net that it moves to
proc registers_moved {name move} {
  set drivers [list [dict get $::balance_parent $name]]
  if {[lindex $move 0] eq "net"} {
    lappend drivers [[[lindex $move 1] getFirstOutput] getInst] getName]
  }
  set registers {}
  foreach driver $drivers {
    if {$driver eq "" || ![dict exists $::balance_below $driver]} {
      return $::balance_registers
    }
    lappend registers {*}[dict get $::balance_below $driver]
  }
  return [lsort -unique $registers]
}

proc balance_cost {registers} {
  set cost 0.0
  foreach pin $registers {
    set excess [expr {abs([get_property $pin arrival_max_rise] - $::balance_target) - $::balance_window}]
    if {$excess > 0} {
      set cost [expr {$cost + $excess * $excess}]
    }
  }
  return $cost
}

# Worst slew at the loads of the given nets
proc load_slew {nets} {
  set worst 0.0
  foreach net $nets {
    foreach pin [input_loads $net] {
      set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      set worst [expr {max($worst, [get_property $sta_pin slew_max_rise])}]
    }
  }
  return $worst
}

proc input_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [$inst findITerm [expr {[[$inst getMaster] getName] eq $::gate_cell ? "CLK" : "A"}]]
}

proc output_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [[$inst findITerm [expr {[[$inst getMaster] getName] eq $::gate_cell ? "GCLK" : "X"}]] getNet]
}

# Nets driven by a branch or anything below it
proc nets_below {name} {
  set nets [list [output_of $name]]
  foreach pin [input_loads [output_of $name]] {
    set load [[$pin getInst] getName]
    if {[dict exists $::balance_parent $load]} {
      lappend nets {*}[nets_below $load]
    }
  }
  return $nets
}

# Moves of one branch that bring its registers earlier (direction -1) or
# later (+1): a larger or smaller size, or a nearby net of its own tree whose
# driver switches earlier or later than its own
proc branch_moves {name direction rehang} {
  set moves {}
  set block [ord::get_db_block]
  set master [[[$block findInst $name] getMaster] getName]
  set parent [dict get $::balance_parent $name]
  if {$parent eq ""} {
    return {}
  }
  if {[regexp $::tree_cells $master]} {
    set sizes [expr {[[[$block findInst $parent] getMaster] getName] eq $::gate_cell ? {sg13g2_buf_4 sg13g2_buf_8} : $::tree_buffers}]
    set index [expr {[lsearch -exact $sizes $master] - $direction}]
    if {$index >= 0 && $index < [llength $sizes]} {
      lappend moves [list size [lindex $sizes $index]]
    }
  }
  if {!$rehang} {
    return $moves
  }
  set input [input_of $name]
  set home [$input getNet]
  set home_arrival [driver_arrival $home]
  set own [nets_below $name]
  set point [pin_point $input]
  set nearby {}
  foreach net [dict get $::balance_nets [dict get $::balance_domain $name]] {
    set driver [$net getFirstOutput]
    if {$net eq $home || $driver eq "NULL" || [lsearch -exact $own $net] >= 0} continue
    if {[llength [input_loads $net]] >= $::cluster_size} continue
    if {([driver_arrival $net] - $home_arrival) * $direction <= 0} continue
    set driver_point [pin_point $driver]
    set distance [expr {abs([lindex $driver_point 0] - [lindex $point 0]) + abs([lindex $driver_point 1] - [lindex $point 1])}]
    if {$distance > $::balance_reach || [across_memory $driver_point $point]} continue
    lappend nearby [list $distance $net]
  }
  foreach entry [lrange [lsort -real -index 0 $nearby] 0 [expr {$::balance_candidates - 1}]] {
    lappend moves [list net [lindex $entry 1]]
  }
  return $moves
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

# Make a move and return what undoes it
proc apply_move {name move} {
  lassign $move kind value
  if {$kind eq "size"} {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    replace_cell $name $value
    return [list size $master]
  }
  set input [input_of $name]
  set home [$input getNet]
  $input disconnect
  $input connect $value
  estimate_parasitics -placement
  return [list net $home]
}

# Balance the built tree on estimates with the kit's cut resistance
# The registers furthest from the median arrival are taken in turn, and each branch on a register's path from its
# leaf to the root may take another size (the buffer beside a gate stays at drive 4 or 8) or hang on another net of
# its own tree nearby, never across a memory. The move that brings the registers nearest the median is kept.
proc balance_clock_tree {} {
  set block [ord::get_db_block]
  kit_cut_resistance
  estimate_parasitics -placement
  read_clock_tree
  set arrivals [lsort -real [lmap pin $::balance_registers {get_property $pin arrival_max_rise}]]
  set ::balance_target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "cts: %d registers of core_clk from %.3f to %.3f ns, median %.3f" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] $::balance_target]

  set cost [balance_cost $::balance_registers]
  set given_up [dict create]
  set moves 0
  while {$moves < $::balance_moves} {
    set victim ""
    set worst $::balance_window
    foreach pin $::balance_registers {
      set leaf [dict get $::balance_leaf [get_full_name $pin]]
      if {[dict exists $given_up $leaf]} continue
      set off [expr {abs([get_property $pin arrival_max_rise] - $::balance_target)}]
      if {$off > $worst} {
        set worst $off
        set victim $pin
      }
    }
    if {$victim eq ""} break

    set leaf [dict get $::balance_leaf [get_full_name $victim]]
    set direction [expr {[get_property $victim arrival_max_rise] > $::balance_target ? -1 : 1}]
    set best ""
    set best_cost $cost
    for {set name $leaf} {$name ne ""} {set name [dict get $::balance_parent $name]} {
      foreach move [branch_moves $name $direction [expr {$name eq $leaf}]] {
        set registers [registers_moved $name $move]
        set before [balance_cost $registers]
        set undo [apply_move $name $move]
        set nets [list [output_of $name] [[input_of $name] getNet]]
        set trial [expr {$cost - $before + [balance_cost $registers]}]
        if {$trial < $best_cost - 1e-7 && [load_slew $nets] <= $::clock_slew} {
          set best [list $name $move]
          set best_cost $trial
        }
        apply_move $name $undo
      }
    }
    if {$best eq ""} {
      dict set given_up $leaf 1
      continue
    }
    lassign $best name move
    apply_move $name $move
    set cost $best_cost
    read_clock_tree
    incr moves
    puts [format "cts: %s %s %s" $name [expr {[lindex $move 0] eq "size" ? "sized to" : "moved to"}] \
      [expr {[lindex $move 0] eq "size" ? [lindex $move 1] : [[lindex $move 1] getName]}]]
  }
  set arrivals [lsort -real [lmap pin $::balance_registers {get_property $pin arrival_max_rise}]]
  puts [format "cts: %d moves, registers of core_clk from %.3f to %.3f ns" $moves [lindex $arrivals 0] [lindex $arrivals end]]

  # Go back to the stage's own wire values
  source $::rc_file
  if {$::estimate_cuts eq "kit"} {
    kit_cut_resistance
  }
  estimate_parasitics -placement
}

# Build the trees
# Clock nets of every level but the leaves get the non-default rule, the gated trees' upper nets too. Without it they
# came out of extraction up to half as heavy again as the estimates that the trees were balanced on.
proc build_clock_trees {} {
  set ::memory_boxes [memory_boxes]
  clock_tree_synthesis -buf_list $::tree_buffers -root_buf $::root_buffer -no_inverters \
    -sink_clustering_size $::cluster_size -sink_clustering_max_diameter $::cluster_diameter \
    -max_slew $::clock_slew -max_skew $::clock_skew -apply_ndr full
  place_crossing_gates
  balance_clock_tree
}
