# ECO on the routed layout: repairs what the extracted wires still miss, and
# leaves the layout as it is when nothing misses

source [file join [file dirname [info script]] load.tcl]
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOW_IN)/route.odb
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

# Misses on the extracted layout, each corner at the RC corner that sign-off
# and the views time it with: maximum RC at the slow corner, minimum at the
# fast. With the nominal rules for both, a path into an SRAM read 0.22 ns
# better here than at sign-off. The parasitics go through SPEF files, since
# the fast corner is timed right only after read_spef.
source [file join [file dirname [info script]] rc_rules.tcl]
proc extract {name} {
    global rcx_rules out_dir view_rc_factors
    foreach corner {slow fast} {
        set rules $out_dir/rcx_$corner.rules
        write_scaled_rules $rcx_rules $rules [dict get $view_rc_factors $corner]
        extract_parasitics -ext_model_file $rules
        write_spef $out_dir/${name}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
}

# The SRAMs' Liberty gives A_DOUT a capacitance limit of zero, which no
# wire meets and sign-off does not hold them to, so macro pins are left out
proc capacitance_misses {} {
    global out_dir
    report_check_types -max_capacitance -violators > $out_dir/eco.capacitance.rpt
    set count 0
    set handle [open $out_dir/eco.capacitance.rpt]
    foreach line [split [read $handle] "\n"] {
        if {![string match *VIOLATED* $line]} continue
        set inst [file dirname [lindex $line 0]]
        set object [[ord::get_db_block] findInst $inst]
        if {$object ne "" && [[$object getMaster] isBlock]} continue
        incr count
    }
    close $handle
    return $count
}

proc misses {} {
    global eco_setup_margin
    set counts [list \
        [expr {[sta::worst_slack -max] < $eco_setup_margin}] \
        [expr {[sta::worst_slack -min] < 0}] \
        [sta::max_slew_violation_count] \
        [capacitance_misses] \
        [sta::max_fanout_violation_count]]
    return $counts
}

extract route
source [file join [file dirname [info script]] setup_ends.tcl]
write_setup_ends $out_dir/eco.ends_before.tsv
set before [misses]
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
puts "eco: before: setup, hold, slew, capacitance, fanout misses $before"

# Repair round, only where something misses
set changed 0
if {[tcl::mathop::+ {*}$before] > 0} {
    set changed 1
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $hold_margin
    detailed_placement
    # The router writes its report only where there is congestion
    file delete -force $out_dir/eco.congestion.rpt
    global_route -end_incremental -congestion_report_file $out_dir/eco.congestion.rpt
    detailed_route -output_drc $out_dir/eco.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    check_antennas -report_file $out_dir/eco.antenna.rpt
}

write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog $out_dir/eco.v

# Figures after the round
if {$changed} {
    extract eco
}
write_setup_ends $out_dir/eco.ends.tsv
set fp [open $out_dir/eco.summary.txt w]
puts $fp "eco_round $changed"
puts $fp [format "setup_wns_before_ns %.3f" $before_setup]
puts $fp [format "hold_wns_before_ns %.3f" $before_hold]
puts $fp [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $fp [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $fp "misses_after [misses]"
close $fp
puts "eco: after: setup, hold, slew, capacitance, fanout misses [misses]"
