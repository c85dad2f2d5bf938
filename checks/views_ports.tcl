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

# {port {setup hold}}: worst slack of the paths through each port, INF where
# none. A port that the netlist leaves unconnected (apb_enable) still gets a
# slack from the timer, so it is counted as one without paths.
proc port_slacks {} {
    global unmatched_ports
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $unmatched_ports} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set reached [get_fanout -from $port -endpoints_only]
        } else {
            set reached [get_fanin -to $port -startpoints_only]
        }
        if {[llength $reached] == 0} {
            dict set slacks $name {INF INF}
        } else {
            dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
        }
    }
    return $slacks
}
