# Global routing of a placed layout, for its congestion. Called from place.tcl
# after the layout is saved, so the routes are not kept.

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $out_dir/$stage.congestion.rpt -verbose
