# Reset paths through the partition's views
# One mode and corner a session: the routed top level with its extracted parasitics, and each partition by the
# timing view that it hands off for that mode. The functional views are those that the top level's sign-off reads.
# Flat timing compares its own reading with this one.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set folder $::env(FLAT_OUT)
set top sorgue_iqe
file mkdir $folder
set table_file [expr {$mode eq "func" ? "$folder/resets_hier_$corner.txt" : "$folder/resets_hier_${mode}_$corner.txt"}]
puts "resets: $mode mode, corner $corner, partitions by their views"

# Read the libraries, the views and the netlist
foreach lib $::env(FLAT_HIER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

# Read the mode's constraints on the built tree, and the parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)

# Write the worst release of each reset port at each reset check that it reaches
# A partition's reset pin is one check here, with the partition's whole path behind it. In shift the resets also
# reach every flop of the top level, which both readings time through the same cells, so only the partitions' pins
# are written.
set targets {}
if {$mode eq "shift"} {
  set partition_pins {}
  foreach partition [get_cells -filter "ref_name == iqe_channel" *] {
    foreach pin {core_rst_n sample_rst_n} {
      lappend partition_pins [get_full_name $partition]/$pin
    }
  }
  set targets [list -to [get_pins $partition_pins]]
}
set table [open $table_file w]
foreach port {core_rst_n sample_rst_n} {
  set ends [find_timing_paths -from [get_ports $port] {*}$targets -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set rows 0
  foreach end $ends {
    set pin [get_property $end endpoint]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp"} continue
    puts $table [format "%s %s %.4f" $port [get_full_name $pin] [get_property $end slack]]
    incr rows
  }
  if {$rows == 0} {
    error "resets: no reset check reached from $port"
  }
  puts "resets: $rows checks reached from $port"
}
close $table
puts "resets: $table_file"
