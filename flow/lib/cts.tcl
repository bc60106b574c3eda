# Clock tree stage
source flow/lib/setup.tcl
source flow/$block/scan.tcl
source flow/$block/cts.tcl
open_stage $build/place/place.odb
set reports $build/cts
file mkdir $reports
set block_db [ord::get_db_block]

# Take the memories' clock pins off their nets
# The tree builder would give them a tree of their own, clocked apart from
# the registers that write and read them. They go back onto the register
# tree once it stands.
set macro_clocks {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $macro_clock_pins {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend macro_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}
puts "cts: [llength $macro_clocks] memory clock pins held off the tree"

# Keep every clock gate's load to tree buffers of drive 4 or 8
# The gate has drive 1. Driving register pins, or a drive-16 buffer at some distance, its edge passes the clock slew
# limit at the slow corner, and the tree builder leaves a small gated group with no tree of its own. A gate that
# drives register pins gets a buffer beside it, and a drive-16 buffer behind a gate becomes one of drive 8.
proc buffer_gate_loads {} {
  set gate_buffers 0
  set gate_resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::gate_cell} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set tree_loads [lmap pin $loads {expr {[regexp $::tree_cells [[[$pin getInst] getMaster] getName]] ? $pin : [continue]}}]
    if {[llength $tree_loads] < [llength $loads]} {
      lassign [$inst getLocation] x y
      insert_buffer -net [$net getName] -buffer_cell $::gate_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkgate_buf -net_name clkgate_net
      incr gate_buffers
    } else {
      foreach pin $tree_loads {
        if {[[[$pin getInst] getMaster] getName] eq "sg13g2_buf_16"} {
          replace_cell [[$pin getInst] getName] $::gate_buffer
          incr gate_resized
        }
      }
    }
  }
  puts "cts: $gate_buffers clock gates given a buffer of their own, $gate_resized drive-16 buffers behind gates set to $::gate_buffer"
}

# Build the trees
# A level with a planned distribution builds it in a script of its own, and a level may build its trees by a
# procedure of its own.
if {[file exists flow/$block/clock_trees.tcl]} {
  source flow/$block/clock_trees.tcl
} elseif {[info procs build_clock_trees] ne ""} {
  build_clock_trees
  buffer_gate_loads
} else {
  clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -no_inverters \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -max_slew $clock_slew -max_skew $clock_skew
  buffer_gate_loads
}

# Nets of a tree below a net, through the cells whose masters match a pattern
proc tree_nets {net pattern} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![regexp $pattern [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Hang each memory clock pin on the nearest leaf of its own tree
# A leaf is a tree net that reaches registers. The pin joins the leaf whose
# driver is nearest and that still has room under the fanout limit. A net that
# feeds clock gates is no leaf: it takes the clock a gate's subtree earlier.
# A level may hang them by a procedure of its own.
if {[info procs hang_memory_clocks] ne ""} {
  hang_memory_clocks $macro_clocks
} else {
  foreach entry $macro_clocks {
    lassign $entry pin net
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf_net [tree_nets $net $tree_cells] {
      set loads 0
      set registers 0
      foreach load [$leaf_net getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        set master [[[$load getInst] getMaster] getName]
        if {![regexp $tree_cells $master] && $master ne $gate_cell} {
          incr registers
        }
      }
      if {$registers == 0 || $loads >= $cluster_size} continue
      set driver [$leaf_net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no leaf of [$net getName] has room for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    $pin connect $best
    puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$pin getInst] getName] [[$pin getMTerm] getName] \
      [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# Read the constraints again on the built tree
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
estimate_wires placement
read_modes
report_scenes $reports/tree

# Repair slew, capacitance and fanout, then setup
repair_design
detailed_placement
estimate_wires placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Pad hold at both corners
# The memories' write pins hold for up to 1.0 ns at the slow corner.
estimate_wires placement
set placed_hold [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_wires placement
check_stage

# Count the hold cells of placement and of this stage
set hold_cells [llength [get_cells -quiet hold*]]
puts "cts: $hold_cells hold cells, $placed_hold from placement and [expr {$hold_cells - $placed_hold}] after the tree"

# Count the scan enable's buffer tree
set enable_nets [tree_nets [[$block_db findBTerm $scan_enable] getNet] {^sg13g2_(buf|inv)_}]
set widest 0
foreach net $enable_nets {
  set loads [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]]
  set widest [expr {max($widest, $loads)}]
}
puts "cts: scan enable tree of [expr {[llength $enable_nets] - 1}] buffers and inverters, fanout at most $widest"

# Report the tree, its register spread and each scene
report_clock_skew -digits 3 > $reports/skew.txt
report_clock_latency -digits 3 > $reports/latency.txt
report_register_spread $reports/spread.txt
if {[info procs report_memory_offsets] ne ""} {
  report_memory_offsets $reports/memory_clocks.txt
}
report_scenes $reports
report_design_area
report_cell_usage > $reports/cells.txt

save_stage cts
