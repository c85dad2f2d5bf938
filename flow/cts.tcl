# Clock tree, then port budgets against the tree's mean arrival, setup and hold
# repair on the placed design, and the reset pins' removal in shift mode

source [file join [file dirname [info script]] load.tcl]
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOW_IN)/place.odb
set ::env(SIGNOFF_MODE) impl
set_mode impl
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# The library's fanout limit of 8 binds clock nets too. The tree builder's
# own rule stays off, because the rule below covers every upper level.
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none {*}$cts_options
set ::clock_tree_built 1

# Spare flops are kept from repair only now, since the tree builder stops at a
# sink that may not change
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Port delays now count from the registers' mean clock arrival
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement

# Removal of the reset pins in shift mode
# The layout's mode bounds rst_n and presetn by a maximum delay alone, so the
# removal check that shift mode makes against the shift clocks is repaired in
# scenes of its own. The setup margin keeps the hold cells off the pin's path
# into the reset bypass, whose recovery is the worst setup-type slack there.
# The shift scenes stay, so the stage's reports below time both modes.
set ::env(SIGNOFF_MODE) shift
read_sdc -mode shift $::env(FLOW_SDC)
set ::env(SIGNOFF_MODE) impl
dict for {name libs} $corner_libs {
    define_scene shift_$name -mode shift -liberty $libs
}
set_mode impl
estimate_parasitics -placement
set shift_paths [find_timing_paths -path_delay max -scenes {shift_slow shift_fast} -group_path_count 1]
set shift_setup [tcl::mathfunc::min {*}[lmap path $shift_paths {get_property $path slack}]]
puts [format "cts: worst setup-type slack in shift mode %.3f ns" $shift_setup]
repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {max(0.0, $shift_setup)}]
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
