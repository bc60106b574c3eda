# Placement stage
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

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Pad hold into the memories' write pins
# Their hold at the slow corner is 0.8 to 1.0 ns, far beyond what a clock
# tree changes, so the delay cells go in before it.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

check_stage

# Report each mode at each corner
report_scenes $reports
report_design_area
report_cell_usage > $reports/cells.txt

save_stage place
