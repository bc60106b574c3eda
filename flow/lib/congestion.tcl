# Congestion of a placed stage
source flow/lib/setup.tcl
open_stage $build/place/place.odb

# Route globally with 30% of Metal2 to Metal5 kept for detailed routing
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route -allow_congestion -congestion_report_file $build/place/congestion.rpt -verbose
