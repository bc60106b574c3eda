# Top-level congestion after placement
source flow/lib/setup.tcl
open_stage $build/place/place.odb
set reports $build/place

# Route globally with a margin of 30% on every layer for detailed routing
set_global_routing_layer_adjustment Metal2-TopMetal1 0.3
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
