# Revision 2: routing of the touched nets alone
# The router moves wires of other nets to make way, and neither a fixed wire type nor dont_touch holds them. In this
# scratch session every net but the touched ones is turned into a supply-like net whose wires are fixed shapes, so
# the router sees them as obstacles and routes the touched nets alone. Only the touched nets' wires leave this
# session, by the DEF that it writes.
source flow/lib/setup.tcl
set reports $build/route
file mkdir $reports

# Read the edited layout from its DEF
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $build/edit/edit.def
set block_db [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers
set lowest [lindex [split $signal_layers -] 0]
set highest [lindex [split $signal_layers -] 1]

set channel [open $build/edit/touched.txt]
set touched [split [string trim [read $channel]] "\n"]
close $channel

# Hold every other net's wires as fixed shapes
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block_db getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: $held nets held as $shapes fixed shapes, [llength $touched] nets to route"

# Route the touched nets
# Antennas are cured by metal alone, since no diode can be added to a metal-only revision.
global_route -allow_congestion -critical_nets_percentage 0
detailed_route -no_timing -bridge_antennas -output_drc $reports/drc.rpt -bottom_routing_layer $lowest \
  -top_routing_layer $highest -verbose 1
set antennas [check_antennas -report_file $reports/antennas.txt]
detailed_route -check_only -output_drc $reports/drc_final.rpt
set channel [open $reports/drc_final.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $markers router markers, $antennas antenna violations"

# Report the touched nets' wire
foreach net_name $touched {
  set wire [[$block_db findNet $net_name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [ord::dbu_to_microns [$wire getLength]]}]
  puts [format "route: %-28s %8.1f um" $net_name $length]
}
# Drop the held shapes, which the DEF could not carry as drawn, and write the touched nets' wires
foreach net [$block_db getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $reports/route.def
puts "route: saved $reports/route.def"
