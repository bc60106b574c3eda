# Global placement stage
source flow/lib/setup.tcl
source flow/$block/scan.tcl
source flow/$block/place.tcl
open_stage $build/scan/scan.odb
file mkdir $build/global

# Place without timing, to find where the flops lie
global_placement -density $place_density -skip_io

# Stitch the scan chains by location
source flow/lib/scan_stitch.tcl

# Buffer every port
# The scan inputs have loads only once the chains are stitched.
buffer_ports -inputs
buffer_ports -outputs

# Legalize
detailed_placement
global_connect

# Check placement, supplies and constraints
check_stage
report_design_area

write_verilog $build/global/$top.v
save_stage global
