# Top-level placement stage
source flow/lib/setup.tcl
source flow/$block/place.tcl
open_stage $build/global/global.odb
set reports $build/place
file mkdir $reports

# Place again for timing, from the first placement
global_placement -timing_driven -skip_initial_place -density $place_density

# Place the spare cell groups for metal-only changes
source flow/lib/spares.tcl
place_spares spare [spare_sites $top]
puts "place: [spare_count] spare cells"

# Repair slew, capacitance and fanout
# A margin of 20% covers what extraction adds to the estimates on the long statistics wires, whose drivers include
# the partitions' own outputs.
estimate_parasitics -placement
repair_design -cap_margin 20 -slew_margin 20
detailed_placement

# Repair setup
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Pad hold into the memories' write pins before the tree
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

check_stage

# Report each mode at each corner
foreach scene {slow_func fast_func slow_shift fast_shift} {
  report_checks -scene $scene -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 10 -digits 3 > $reports/hold_$scene.txt
}
set summary [open $reports/summary.txt w]
foreach scene {slow_func fast_func slow_shift fast_shift} {
  puts $summary [format "%-10s setup wns %8.3f tns %10.3f  hold wns %8.3f tns %10.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary
report_design_area
report_cell_usage > $reports/cells.txt

save_stage place
