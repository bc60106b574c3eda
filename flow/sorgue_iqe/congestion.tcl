# Top-level congestion after placement
source flow/lib/setup.tcl
open_stage $build/place/place.odb
set reports $build/place

# Route globally with a margin of 30% for detailed routing on Metal2 to Metal5
# TopMetal1 keeps all of its few tracks: over the partitions its wires run straight, between straps, and a margin
# there would count each of them as overflow along the whole partition.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_global_routing_layer_adjustment TopMetal1 0.0
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
