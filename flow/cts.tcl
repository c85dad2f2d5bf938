# Clock tree, then port budgets against the tree's mean arrival, the later
# clocks around the correlation SRAMs, setup and hold repair on the placed
# design, and the reset pins' removal in shift mode

source [file join [file dirname [info script]] load.tcl]
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOW_IN)/place.odb
set ::env(SIGNOFF_MODE) impl
set_mode impl
read_sdc $::env(FLOW_SDC)
set_max_transition $repair_max_transition [current_design]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# The library's fanout limit of 8 binds clock nets too. The tree builder's
# own rule stays off, because the rule below covers every upper level.
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none {*}$cts_options
set ::clock_tree_built 1

# One buffer at each clock port, at the pin
# The tree builder may hang several buffers and gates on a port's net, or
# put the tree's root hundreds of um from the pin. The pins then set the edge
# at the port, which the hand-off model turns into other clock arcs than the
# netlist has (pclk of release 3.0: 20 to 30 ps on every bus output), so
# every clock port drives one buffer next to its pin.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach port {clk pclk} {
    set net [[ord::get_db_block] findNet $port]
    set loads [llength [$net getITerms]]
    set pin [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -buffer_cell $clock_port_buffer -net $port -location [list $x $y] \
        -buffer_name ${port}_port -net_name ${port}_port
    set buffer [[lindex [$net getITerms] 0] getInst]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setSigType CLOCK
        }
    }
    puts "cts: $port drives [$buffer getName] alone, which drives its $loads cells"
}
detailed_placement

# Spare flops are kept from repair only now, since the tree builder stops at a
# sink that may not change
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Port delays now count from the registers' mean clock arrival
read_sdc $::env(FLOW_SDC)
set_max_transition $repair_max_transition [current_design]
estimate_parasitics -placement

# Later clocks around the correlation SRAMs
# The SRAMs of each master in sram_clock_delay, and the registers of
# late_registers that reach the write data, take their clock later by about the delay given. The SRAM
# clock pins and the late registers on each leaf net get a chain of buffers
# from the tree's own family. At each link every cell of clock_delay_buffers
# is tried in its place. Of those that leave no slower edge at the clock pins
# than the tree has anywhere, the one that brings the added delay at the slow
# corner closest to the target stays, and another link follows while more
# than half of the last link is missing. Repair would size these buffers for
# speed or remove them, so they are kept from repair.
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc worst_slew {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}
set tree_slew [worst_slew [all_registers -clock_pins]]
set delayed {}
dict for {master target} $sram_clock_delay {
    foreach sram [get_cells -hierarchical -filter "ref_name == $master" *] {
        set pins [get_pins -of_objects $sram -filter "is_register_clock == 1"]
        dict set delayed [get_full_name $sram] [list pins $pins target $target start [mean_arrival $pins] added 0.0 buffers {}]
    }
}
source [file join [file dirname [info script]] write_path.tcl]
set leaves {}
foreach pin [get_pins -of_objects [late_clock_registers] -filter "is_register_clock == 1"] {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
dict for {net pins} $leaves {
    dict set delayed $net [list pins $pins target $late_register_delay start [mean_arrival $pins] added 0.0 buffers {}]
}

set unfinished [dict keys $delayed]
while {[llength $unfinished] > 0} {
    set links {}
    foreach name $unfinished {
        set pins [dict get $delayed $name pins]
        dict set links $name [insert_buffer -buffer_cell [lindex $clock_delay_buffers 0] -load_pins $pins \
            -buffer_name clock_delay -net_name clock_delay]
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    }
    detailed_placement

    set added {}
    set slews {}
    foreach cell $clock_delay_buffers {
        dict for {name buffer} $links {
            replace_cell $buffer $cell
        }
        estimate_parasitics -placement
        foreach name $unfinished {
            set item [dict get $delayed $name]
            dict set added $name $cell [expr {[mean_arrival [dict get $item pins]] - [dict get $item start]}]
            dict set slews $name $cell [worst_slew [dict get $item pins]]
        }
    }
    set next {}
    dict for {name buffer} $links {
        set item [dict get $delayed $name]
        set target [dict get $item target]
        set sharpest [lsort -real -index 1 [lmap cell $clock_delay_buffers {list $cell [dict get $slews $name $cell]}]]
        set choice [lindex $sharpest 0 0]
        foreach cell $clock_delay_buffers {
            if {[dict get $slews $name $cell] > $tree_slew} continue
            if {[dict get $slews $name $choice] > $tree_slew
                || abs([dict get $added $name $cell] - $target) < abs([dict get $added $name $choice] - $target)} {
                set choice $cell
            }
        }
        replace_cell $buffer $choice
        [sta::sta_to_db_inst $buffer] setDoNotTouch 1
        set total [dict get $added $name $choice]
        set link_delay [expr {$total - [dict get $item added]}]
        dict set delayed $name added $total
        dict set delayed $name buffers [concat [dict get $item buffers] [list $buffer]]
        if {$target - $total > 0.5 * $link_delay} {
            lappend next $name
        }
    }
    set unfinished $next
}
detailed_placement
estimate_parasitics -placement

# Clock arrival at each SRAM and at the registers that write and read it,
# late at the slow corner and early at the fast one, and the delays added
proc arrival_range {pins} {
    set late [lmap pin $pins {get_property $pin arrival_max_rise}]
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    return [format "slow %.3f to %.3f, fast %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
set fp [open $out_dir/cts.sram_clock.txt w]
foreach master $sram_masters {
    foreach sram [get_cells -hierarchical -filter "ref_name == $master" *] {
        set name [get_full_name $sram]
        set pin [get_pins -of_objects $sram -filter "is_register_clock == 1"]
        set writers {}
        set inputs [get_pins -of_objects $sram -filter "direction == input && is_register_clock == 0"]
        foreach start [get_fanin -to $inputs -flat -startpoints_only] {
            if {[get_property $start is_register_clock]} {
                lappend writers $start
            }
        }
        set readers [get_pins -of_objects [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] \
            -flat -endpoints_only -only_cells] -filter "is_register_clock == 1"]
        foreach line [list \
            [format "%s clock pin: slow %.3f, fast %.3f ns" $name \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \
            [format "%s %d registers that write it: %s" $name [llength $writers] [arrival_range $writers]] \
            [format "%s %d registers that read it: %s" $name [llength $readers] [arrival_range $readers]]] {
            puts "cts: $line"
            puts $fp $line
        }
    }
}
dict for {name item} $delayed {
    set pins [dict get $item pins]
    set line [format "%s: %s adds %.3f ns to %d clock pins, now %s" $name \
        [join [lmap buffer [dict get $item buffers] {get_property $buffer ref_name}] " "] \
        [expr {[mean_arrival $pins] - [dict get $item start]}] [llength $pins] [arrival_range $pins]]
    puts "cts: $line"
    puts $fp $line
}
close $fp

# Shift mode
# The layout's mode bounds rst_n and presetn from the pins alone, while shift
# mode counts them from the tester's bus clock, 1.8 ns later, and checks their
# removal against the shift clocks. Shift mode gets scenes of its own ahead of
# the repair, so that the reset net is built for its recovery too. The scenes
# stay, so the stage's reports below time both modes.
set ::env(SIGNOFF_MODE) shift
read_sdc -mode shift $::env(FLOW_SDC)
set_max_transition $repair_max_transition [current_design]
set ::env(SIGNOFF_MODE) impl
dict for {name libs} $corner_libs {
    define_scene shift_$name -mode shift -liberty $libs
}
set_mode impl
estimate_parasitics -placement

repair_timing -setup -hold -setup_margin $place_setup_margin -hold_margin $hold_margin
detailed_placement

# Removal of the reset pins in shift mode
# The setup margin keeps the hold cells off the pin's path into the reset
# bypass, whose recovery is the worst setup-type slack there.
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
