# Global routing of a placed layout, for its congestion. Called from place.tcl
# after the layout is saved, so the routes are not kept.

set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment Metal3-Metal4 $route_adjustment_middle
set_global_routing_layer_adjustment Metal5 $route_adjustment_top
# The router writes the report only where there is congestion
file delete -force $out_dir/$stage.congestion.rpt
global_route -allow_congestion -congestion_report_file $out_dir/$stage.congestion.rpt -verbose
