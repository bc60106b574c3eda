# Partition timing view of one corner
source flow/lib/setup.tcl
set corner $::env(VIEW_CORNER)
file mkdir $build/views

# Read the routed partition with this corner's libraries and parasitics alone
read_db $build/route/route.odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $build/report/${top}_$corner.spef

# Read the functional constraints without their drivers, on the built tree
# Every driving cell names a cell of the slow library, whose delays would
# then enter the other corners' views. The clocks are propagated, so the
# view carries the tree's latency.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC_FUNC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 1 -digits 3 > $build/views/checks_$corner.txt
report_clock_latency -digits 3 > $build/views/latency_$corner.txt
write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib
puts "views: $build/views/${top}_$corner.lib"
