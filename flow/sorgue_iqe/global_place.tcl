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

# Keep repair off the statistics wires whose route the floorplan planned
set planned 0
foreach net [[ord::get_db_block] getNets] {
  if {[odb::dbBoolProperty_find $net planned_route] ne "NULL"} {
    $net setDoNotTouch 1
    incr planned
  }
}
puts "global: $planned planned statistics wires kept from repair"

# Build the trees of the high fanout nets
# Scan enable and test mode are held by case analysis in both modes, which leaves every net behind them constant and
# out of repair's sight. Their case analysis is lifted for this repair alone, so that their trees keep to the fanout
# limit too.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
estimate_parasitics -placement
repair_design -case_ports
read_modes

# Keep the trees of the resets and the scan enable as repair built them
# Each net reaches about 2,800 flops across the die. Timing-driven placement and setup repair would string chains of
# dozens of buffers onto the far branches of the reset trees, which end on recovery checks, so every net from a
# flop's reset or scan enable pin back through buffers to the first other cell stays as it is.
set tree_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin_name {RESET_B SCE} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $tree_nets [$net getName]]} {
      dict set tree_nets [$net getName] $net
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
}
dict for {name net} $tree_nets {
  $net setDoNotTouch 1
}
puts "global: [dict size $tree_nets] nets of the reset and scan enable trees kept"

# Legalize
detailed_placement
global_connect

# Check placement, supplies and constraints
check_stage
report_design_area

write_verilog $build/global/$top.v
save_stage global
