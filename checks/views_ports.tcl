# Port slacks of the views check, sourced by its netlist and model sessions

# The project's constraints in functional mode. Port budgets count from the
# clock at the port here, because the model holds no register to take the
# mean arrival from. CHECK_MEAN_REFERENCE=1 counts them from the mean arrival
# instead, as sign-off does, which only the netlist session can.
set ::SIGNOFF_MODE func
set ::clock_tree_built [expr {[info exists ::env(CHECK_MEAN_REFERENCE)] && $::env(CHECK_MEAN_REFERENCE)}]
read_sdc [file join [file dirname [info script]] .. constraints iqc.sdc]
set_propagated_clock [all_clocks]

# Left out: the clocks, the test controls held by case analysis, and the
# resets, whose bound ignores the clock latency that the model's arcs hold
set unmatched_ports {clk pclk scan_en test_mode rst_n presetn}

# {port {setup hold late early}}: worst slack of the paths through each port,
# and at an output the latest and earliest arrival, which is the block's
# clock-to-output. INF where there is no path, and - in place of an input's
# arrivals. A port that the netlist leaves unconnected (apb_enable) still gets
# a slack from the timer, so it is counted as one without paths.
proc port_slacks {} {
    global unmatched_ports
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $unmatched_ports} {
            continue
        }
        set input [expr {[get_property $port direction] eq "input"}]
        if {$input} {
            set reached [get_fanout -from $port -endpoints_only]
        } else {
            set reached [get_fanin -to $port -startpoints_only]
        }
        if {[llength $reached] == 0} {
            dict set slacks $name [expr {$input ? {INF INF - -} : {INF INF INF INF}}]
            continue
        }
        set figures [list [get_property $port slack_max] [get_property $port slack_min]]
        if {$input} {
            lappend figures - -
        } else {
            foreach delay {max min} {
                set arrivals [lmap end [find_timing_paths -to $port -path_delay $delay] {
                    sta::time_sta_ui [$end data_arrival_time]
                }]
                lappend figures [expr {[llength $arrivals] ? [tcl::mathfunc::$delay {*}$arrivals] : "INF"}]
            }
        }
        dict set slacks $name $figures
    }
    return $slacks
}
