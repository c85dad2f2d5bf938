# Worst setup slack of the paths that judge a floorplan, at the slow corner in
# functional mode: the block, the window's write and read of the correlation
# SRAMs, the symbol-memory inputs and the tap loop. On a placed or tree-built
# layout with TRIAL_SPEF=placement, on a routed one with its SPEF.
# TRIAL_DEF, TRIAL_SPEF, TRIAL_OUT

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_def $::env(TRIAL_DEF)
set ::SIGNOFF_MODE func
set clock_tree [expr {[llength [get_cells -quiet clock_delay*]] + [llength [get_cells -quiet clkbuf*]] > 0}]
if {$clock_tree} {
    set ::clock_tree_built 1
}
read_sdc [file join [file dirname [info script]] .. constraints iqc.sdc]
if {$::env(TRIAL_SPEF) eq "placement"} {
    source $rc_script
    estimate_parasitics -placement
} else {
    read_spef $::env(TRIAL_SPEF)
}

set corr_srams [get_cells -hierarchical -filter "ref_name == $corr_master" *]
set din {}
set dout {}
foreach sram $corr_srams {
    foreach pin [get_pins -of_objects $sram] {
        if {[string match */A_DIN* [get_full_name $pin]]} {
            lappend din $pin
        } elseif {[string match */A_DOUT* [get_full_name $pin]]} {
            lappend dout $pin
        }
    }
}
# Every setup end but the reset pins' recovery
set ends [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock == 0 && name != RESET_B"]
set ends [concat $ends [all_outputs]]
foreach sram [get_cells -hierarchical -filter "is_memory == 1 || ref_name =~ RM_IHPSG13*" *] {
    set ends [concat $ends [get_pins -of_objects $sram -filter "direction == input && is_clock == 0"]]
}
set groups [list \
    block -to $ends \
    write -to $din \
    read -from $dout \
    symbol_inputs -from [get_ports {sym_data* sym_valid}] \
    tap_loop -to [get_pins -hierarchical {u_wlc.*bank_tap*/D}]]

set fp [open $::env(TRIAL_OUT) w]
puts $fp "# [file tail $::env(TRIAL_DEF)], parasitics $::env(TRIAL_SPEF), clock tree $clock_tree"
foreach {name option pins} $groups {
    set paths [find_timing_paths -path_delay max $option $pins -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $fp "$name no path"
        continue
    }
    set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
    puts $fp [format "%-14s %7.3f ns  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $fp
puts [read [open $::env(TRIAL_OUT)]]
