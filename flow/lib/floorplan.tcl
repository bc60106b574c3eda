# Floorplan stage
source flow/lib/setup.tcl
open_stage $build/synth/$top.v

source flow/$block/floorplan.tcl

# Check the supply nets
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
report_design_area

save_stage floorplan
