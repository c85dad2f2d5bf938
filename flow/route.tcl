# Routing: global routing with repair on its wires, antennas, detailed
# routing and filler cells. The repair on extracted parasitics is the ECO
# stage's.

source [file join [file dirname [info script]] load.tcl]
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOW_IN)/cts.odb
set ::env(SIGNOFF_MODE) impl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_max_transition $repair_max_transition [current_design]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment Metal3-Metal4 $route_adjustment_middle
set_global_routing_layer_adjustment Metal5 $route_adjustment_top

# Global routing and repair on its wires
# The router writes its reports only where there is congestion
file delete -force $out_dir/route.congestion.rpt $out_dir/route.congestion_after_repair.rpt
global_route -congestion_report_file $out_dir/route.congestion.rpt -verbose
estimate_parasitics -global_routing
source [file join [file dirname [info script]] setup_ends.tcl]
write_setup_ends $out_dir/route.ends_global_first.tsv
repair_timing -setup -hold -setup_margin $global_setup_margin -hold_margin $hold_margin
# Slacks as the repair leaves them, without a new estimate: the repair after
# detailed routing keeps the estimates of the nets it does not extract, and a
# new estimate here changed its result
write_setup_ends $out_dir/route.ends_global.tsv
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/route.congestion_after_repair.rpt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement

# Detailed routing
detailed_route -output_drc $out_dir/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5

# Filler cells only, since decap cells break Metal1 spacing next to wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $out_dir/route.antenna.rpt

write_db $out_dir/route.odb
write_def $out_dir/route.def
write_verilog $out_dir/route.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/route.spef
read_spef $out_dir/route.spef
write_setup_ends $out_dir/route.ends.tsv
set fp [open $out_dir/route.summary.txt w]
puts $fp [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $fp [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $fp [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $fp [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
close $fp
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out_dir/route.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out_dir/route.hold.rpt

# Clock tree as routed
source [file join [file dirname [info script]] clock_report.tcl]
