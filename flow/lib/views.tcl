# Partition timing view of one corner
set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
set corner $::env(VIEW_CORNER)
source flow/$block/setup.tcl
file mkdir $build/views

# Read the placed partition with this corner's libraries alone
read_db $build/place/place.odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Read the functional constraints without their drivers
# Every driving cell names a cell of the slow library, whose delays would
# then enter the other corners' views.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC_FUNC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source $rc_file
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -digits 3 > $build/views/checks_$corner.txt
write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib
puts "views: $build/views/${top}_$corner.lib"
