# Clock tree, then port budgets against the tree's mean arrival, and setup and
# hold repair on the placed design

source [file join [file dirname [info script]] load.tcl]
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOW_IN)/place.odb
set ::env(SIGNOFF_MODE) impl
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# The library's fanout limit of 8 binds clock nets too. The tree builder's
# own rule stays off, because the rule below covers every upper level.
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none {*}$cts_options
set ::clock_tree_built 1

# Port delays now count from the registers' mean clock arrival
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Routing rule for the levels above the leaves, where the nets run long
create_ndr -name clock_trunk -spacing $clock_trunk_spacing
set sink_nets {}
foreach pin [all_registers -clock_pins] {
    dict set sink_nets [[[sta::sta_to_db_pin $pin] getNet] getId] 1
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $sink_nets [$net getId]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v
write_sdc $out_dir/cts.sdc

# Insertion delay to every register and SRAM clock pin
estimate_parasitics -placement
set fp [open $out_dir/cts.latency.txt w]
foreach clock {clk pclk} {
    set worst 0.0
    set worst_pin ""
    set best 1e9
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        if {$arrival > $worst} {
            set worst $arrival
            set worst_pin [get_full_name $pin]
        }
        set best [expr {min($best, $arrival)}]
    }
    puts $fp [format "%s latency_max_ns %.3f at %s" $clock $worst $worst_pin]
    puts $fp [format "%s latency_min_ns %.3f" $clock $best]
}
close $fp
report_clock_skew > $out_dir/cts.skew.rpt

source [file join [file dirname [info script]] report.tcl]
