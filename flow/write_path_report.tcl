# Setup of the window's write into the correlation SRAMs on a routed layout:
# the worst path into the A_DIN pins of each SRAM at the slow corner, in
# functional mode. WRITE_DEF, WRITE_SPEF (or "placement" for the placement
# estimate), WRITE_OUT

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_def $::env(WRITE_DEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints iqc.sdc]
if {$::env(WRITE_SPEF) eq "placement"} {
    source $rc_script
    estimate_parasitics -placement
} else {
    read_spef $::env(WRITE_SPEF)
}

# Cell locations along each worst path, to tell where the wire goes
proc location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [format "%.0f %.0f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set fp [open $::env(WRITE_OUT) w]
set worst 1e9
foreach sram [get_cells -hierarchical -filter "ref_name == $corr_master" *] {
    set pins {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[string match */A_DIN* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    puts $fp [format "%s slack %.3f from %s to %s" [get_full_name $sram] $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set previous 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            puts $fp [format "  %7.3f %+7.3f %-24s %11s %s" $arrival [expr {$arrival - $previous}] \
                [get_property [get_cells -of_objects $pin] ref_name] [location $pin] [get_full_name $pin]]
        }
        set previous $arrival
    }
}
puts $fp [format "write_path_slack_ns %.3f" $worst]

# Hold cells that repair put on the write logic
set pins {}
foreach sram [get_cells -hierarchical -filter "ref_name == $corr_master" *] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[string match */A_DIN* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
}
set hold_cells 0
foreach cell [get_fanin -to $pins -flat -only_cells] {
    if {[string match hold* [get_full_name $cell]]} {
        incr hold_cells
    }
}
puts $fp "write_path_hold_cells $hold_cells"
close $fp
puts [format "write_path: worst slack %.3f ns" $worst]
