# Routing of marked nets again

# Route again the nets of the markers that a detailed routing left, at most three rounds
# Detailed routing of the top level can stop with a few hundred shorts on TopMetal1 over channel 1, where the
# statistics wires climb one track each, and report that it does not close. Taking the wires off those nets alone
# and routing them again, global routes first, cleared them in two rounds.
proc route_markers_again {report} {
  lassign [split $::signal_layers -] lowest highest
  set base [file rootname $report]
  for {set round 1} {$round <= 3} {incr round} {
    set channel [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    if {![llength $names]} {
      return
    }
    set nets {}
    foreach name $names {
      set net [[ord::get_db_block] findNet [string map {\\ {}} [string range $name 4 end]]]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
    puts "route: [llength $nets] nets of the markers routed again, round $round"
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set report ${base}_again_$round.rpt
    detailed_route -output_drc $report -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
  }
}
