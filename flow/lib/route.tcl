# Routing stage
source flow/lib/setup.tcl
source flow/$block/route.tcl
set ::clock_tree_built 1
open_stage $build/cts/cts.odb
set reports $build/route
file mkdir $reports
set block_db [ord::get_db_block]

# Put a diode at the first cell of every input
# The top level sees the partition by its abstract, which holds no gate, so
# its wires into these pins would be checked against nothing.
set db [ord::get_db]
set diodes 0
foreach bterm [$block_db getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
  set diode [odb::dbInst_create $block_db [$db findMaster $diode_cell] port_diode_[incr diodes]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
detailed_placement
global_connect
puts "route: $diodes diodes at the inputs"

# Route globally
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/antennas_global.txt

# Repair hold and setup on the global routes
estimate_wires global_routing
report_scenes $reports/global
report_register_spread $reports/spread_global.txt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_wires global_routing
report_scenes $reports/repaired
puts "route: [llength [get_cells -quiet hold*]] hold cells"

# Route in detail
lassign [split $signal_layers -] lowest highest
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1

# Fill the rows
filler_placement $fill_cells
global_connect

# Check the routed layout, and stop on a router marker or an antenna
check_placement -verbose
set antennas [check_antennas -report_file $reports/antennas.txt]
detailed_route -check_only -output_drc $reports/drc_final.rpt
set channel [open $reports/drc_final.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
  error "route: the routed layout breaks the rules, see $reports/drc_final.rpt and $reports/antennas.txt"
}
report_design_area

# Save before any extraction, which would drop the router's patches
write_verilog -remove_cells $fill_cells $build/route/$top.v
save_stage route
