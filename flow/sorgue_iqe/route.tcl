# Top-level routing stage
source flow/lib/setup.tcl
set ::clock_tree_built 1
open_stage $build/cts/cts.odb
set reports $build/route
file mkdir $reports
set db [ord::get_db]
set block_db [ord::get_db_block]

# Routing settings
# Metal2 and Metal4 keep back less than in the partition, because the channels that carry the statistics ports hold
# no cells and so need no room for pin access. TopMetal1 keeps all of its tracks.
set layer_adjustments {Metal2 0.30 Metal3 0.30 Metal4 0.20 Metal5 0.20 TopMetal1 0.0}
set diode_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Setup repair keeps 0.3 ns in hand, and hold repair may not eat into it, because paths read up to 0.45 ns slower
# once extracted than on the global routes. Hold repair pads only the ends that miss by more than 0.3 ns: on the
# global routes hold reads worse than once extracted, by up to 1 ns where a branch of the tree crosses a partition.
# Padding to a margin there put some 500 delay cells into the crowded band above the bottom partitions, and with the
# gated groups of release 1.2 padding to 0 put in 2,055 cells. The ECO gives hold its margin on the extracted
# layout, and takes back the cells that it does not need.
set setup_margin 0.30
set hold_margin -0.30

# Put a diode on a net at a point, for a while lifting the net's hold against changes
proc add_diode {net x y} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set diode [odb::dbInst_create $::block_db [$::db findMaster $::diode_cell] diode_[incr ::diodes]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
}

# Diodes at the partitions' edges and at the top level's inputs
# The partition's abstract holds no gate or diffusion areas, so the router would check the wires across its edge
# against nothing. A diode goes beside each partition input and beside each gate that a partition output drives, and
# one at the first cell of every input port. The channels between the bottom partitions lose their blockages, so
# that the diodes of the statistics pins can stand in the channels' rows beside them. The band above the bottom
# partitions keeps its blockages, but for 100 um beside the region, where the diodes and hold cells of channel 1's
# port registers need room: without them hold repair at global routing put 246 delay cells into the band beside
# channel 2, in chains behind its statistics outputs, where the detailed routes then did not close, and with them
# whole, 14 of channel 1's port registers lost their pin access.
set partitions_top 0
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "iqe_channel"} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$box yMax] - [$box yMin]} {
    set partitions_top [expr {max($partitions_top, [$box yMax])}]
  }
}
set band_blockages {}
foreach blockage [$block_db getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] < $partitions_top - [ord::microns_to_dbu 1.0] || [$box yMax] > $partitions_top + [ord::microns_to_dbu 60.0]} {
    odb::dbBlockage_destroy $blockage
  } else {
    lappend band_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
set region_edge [lindex [lsort -integer [lmap box $band_blockages {lindex $box 0}]] 0]
foreach box $band_blockages {
  lassign [lmap value $box {ord::dbu_to_microns $value}] x_low y_low x_high y_high
  if {[lindex $box 0] == $region_edge} {
    set x_low [expr {$x_low + 100.0}]
  }
  create_blockage -region [list $x_low $y_low $x_high $y_high]
}
puts "route: [llength $band_blockages] blockages kept in the band above the bottom partitions"
set diodes 0
set partition_diodes 0
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "iqe_channel"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
      incr partition_diodes
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        add_diode $net $x $y
        incr partition_diodes
      }
    }
  }
}
set port_diodes 0
foreach bterm [$block_db getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
  add_diode $net $x $y
  incr port_diodes
}
detailed_placement
global_connect
puts "route: $partition_diodes diodes at the partitions' pins, $port_diodes at the input ports"

# Route globally, the clock trunk's long nets on their own layers
keep_nets_on_layers [lmap net [trunk_nets] {$net getName}] [join $trunk_layers -]
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Repair antennas on the global routes
# The nets held against repair take diodes too, so their hold is lifted for this step alone.
set held_nets [lmap net [$block_db getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach net $held_nets {
  $net setDoNotTouch 0
}
repair_antennas $diode_cell -ratio_margin $antenna_margin
foreach net $held_nets {
  $net setDoNotTouch 1
}
check_antennas -report_file $reports/antennas_global.txt

# Repair setup and hold on the global routes
# Hold repair may pad the nets held against setup repair, since its delay cells stand at the far end of a wire.
estimate_wires global_routing
report_scenes $reports/global
report_register_spread $reports/spread_global.txt
repair_timing -setup -setup_margin $setup_margin
set held_nets [lmap net [$block_db getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach net $held_nets {
  $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
foreach net $held_nets {
  $net setDoNotTouch 1
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_wires global_routing
report_scenes $reports/repaired
puts "route: [llength [get_cells -quiet hold*]] hold cells"

source flow/lib/reroute.tcl

# Route in detail
lassign [split $signal_layers -] lowest highest
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
route_markers_again $reports/drc.rpt

# Repair the antennas that detailed routing made, and route again, at most three rounds
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas]
  puts "route: round $round, $antennas antenna violations"
  if {$antennas == 0} break
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  detailed_route -output_drc $reports/drc_$round.rpt -bottom_routing_layer $lowest -top_routing_layer $highest \
    -verbose 1
  route_markers_again $reports/drc_$round.rpt
}

# Route again the nets of any marker that the last round left
# In one layout of the 160 MHz grade a short between two statistics wires over channel 1 outlived the antenna
# rounds, and extraction refused the layout.
detailed_route -check_only -output_drc $reports/drc_left.rpt
route_markers_again $reports/drc_left.rpt

# Fill the rows
filler_placement $fill_cells
global_connect

# Check the routed layout
check_placement -verbose
set antennas [check_antennas -report_file $reports/antennas.txt]
detailed_route -check_only -output_drc $reports/drc_final.rpt
set channel [open $reports/drc_final.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $markers router markers, $antennas antenna violations"
report_design_area

# Free the band's rows again for the ECO, whose few cells find their places nearest their loads
foreach blockage [$block_db getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Save before any extraction, which would drop the router's patches
write_verilog -remove_cells $fill_cells $build/route/$top.v
save_stage route
