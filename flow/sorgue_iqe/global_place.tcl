# Top-level global placement stage
source flow/lib/setup.tcl
source flow/$block/scan.tcl
source flow/$block/place.tcl
open_stage $build/scan/scan.odb
file mkdir $build/global

# Place without timing, to find where the flops lie
global_placement -density $place_density -skip_io

# Stitch the top level's own chains by location
source flow/lib/scan_stitch.tcl

# Buffer the chains' scan inputs, which had no load when the ports were buffered, just above their pins
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port "scan_in\[[expr {$chain_first_bit + $chain}]\]"
  lassign [[[ord::get_db_block] findBTerm $port] getFirstPinLocation] found x y
  insert_buffer -buffer_cell sg13g2_buf_2 -net $port -location [list [ord::dbu_to_microns $x] 5.67] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}

# Legalize
detailed_placement
global_connect

# Check placement, supplies and constraints
check_stage
report_design_area

write_verilog $build/global/$top.v
save_stage global
