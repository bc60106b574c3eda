# Top-level ECO on the routed layout
source flow/lib/setup.tcl
set reports $build/eco
file mkdir $reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the routed layout and both corners' libraries
read_db $build/route/route.odb
foreach lib [concat $::env(FLOW_LIBS_SLOW) $::env(FLOW_LIBS_FAST)] {
  read_liberty $lib
}
source $rc_file
set_routing_layers -signal $signal_layers -clock $signal_layers
set block_db [ord::get_db_block]

# Take the drivers over their capacitance limit from the extracted report
set channel [open $build/report/limits.txt]
set limits [read $channel]
close $channel
set section ""
set drivers {}
foreach line [split $limits "\n"] {
  if {[regexp {^max (\S+)} $line -> section]} continue
  if {$section eq "capacitance" && [regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
    lappend drivers $pin
  }
}
puts "eco: [llength $drivers] drivers over their capacitance limit"

# Buffer each such net beside its driver
# The buffer takes over every load, so the driver sees only the short wire to it.
remove_fillers
global_route -start_incremental
set touched {}
set index 0
foreach pin_name $drivers {
  set pin [get_pins $pin_name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_buffer_$index \
    -net_name eco_net_$index]
  $net setDoNotTouch $held
  lappend touched $net
  foreach iterm [[[ord::get_db_block] findInst [get_full_name $buffer]] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
  puts "eco: $pin_name buffered by [get_full_name $buffer]"
  incr index
}
detailed_placement
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Route the changed nets, fill and check
lassign [split $signal_layers -] lowest highest
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/antennas.txt]
detailed_route -check_only -output_drc $reports/drc_final.rpt
set channel [open $reports/drc_final.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $markers router markers, $antennas antenna violations"

# Save before extraction, which would drop the router's patches
write_verilog -remove_cells $fill_cells $reports/$top.v
save_stage eco

# Extract at nominal and scale for each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/$top.spef
set channel [open $reports/$top.spef]
set nominal [read $channel]
close $channel
dict for {corner scale} $capacitance_scale {
  set channel [open $reports/${top}_$corner.spef w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
  close $channel
}
unset nominal
foreach corner {slow fast} {
  read_spef -name $corner $reports/${top}_$corner.spef
}

# Time both modes at both corners on the extracted tree
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
}
foreach corner {slow fast} {
  foreach mode {func shift} {
    define_scene ${corner}_$mode -mode $mode -liberty $::env(FLOW_LIBS_[string toupper $corner]) -spef $corner
  }
}
read_modes
report_scenes $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_clock_skew -digits 3 > $reports/skew.txt
set channel [open $reports/limits.txt]
set violations [string trim [read $channel]]
close $channel
puts "eco: [expr {$violations eq "" ? 0 : [llength [split $violations "\n"]]}] lines of limit violations"
foreach mode {func shift} {
  set_mode $mode
  write_sdc $reports/${top}_$mode.sdc
}
