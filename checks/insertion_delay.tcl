# Clock insertion delay to every register and SRAM clock pin at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set corner slow
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints iqc.sdc]
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $rc_script
    estimate_parasitics -placement
}

# A lower limit is the way to see this check fail
set limit 2.7
if {[info exists ::env(CHECK_LIMIT)]} {
    set limit $::env(CHECK_LIMIT)
}

# Late arrival of the rising edge at each clock pin, with the constraints'
# derates, so the figure is the one that setup sees
set failures 0
set lines {}
set macro_lines {}
set worst_lines {}
foreach clock {clk pclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            lappend lines "insertion_delay: FAIL no arrival at $name"
            incr failures
            continue
        }
        lappend arrivals [list $name $arrival]
        if {[string match *A_CLK $name]} {
            lappend macro_lines [format "  %-8s %6.3f ns  %s" $clock $arrival $name]
        }
    }
    if {[llength $arrivals] == 0} {
        lappend lines "insertion_delay: FAIL no clock pins on $clock"
        incr failures
        continue
    }
    set times [lmap pair $arrivals {lindex $pair 1}]
    set ranked [lsort -real -decreasing -index 1 $arrivals]
    lassign [lindex $ranked 0] worst_pin worst
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "insertion_delay: %s %s %d pins, min %.3f mean %.3f max %.3f ns at %s" \
        $corner $clock [llength $times] [tcl::mathfunc::min {*}$times] $mean $worst $worst_pin]
    foreach pair [lrange $ranked 0 4] {
        lappend worst_lines [format "  %-8s %6.3f ns  %s" $clock {*}[lreverse $pair]]
    }
    if {$worst > $limit} {
        incr failures
    }
}
lappend lines "insertion_delay: $corner [llength $macro_lines] SRAM clock pins"
if {[llength $macro_lines] != 6} {
    incr failures
}
set verdict [format "insertion_delay: %s %s (limit %s ns)" [expr {$failures ? "FAIL" : "PASS"}] $corner $limit]

foreach line $lines {
    puts $line
}
if {[info exists ::env(CHECK_REPORT)]} {
    set out [open $::env(CHECK_REPORT) w]
    puts $out "Clock insertion delay at the $corner corner, functional mode"
    puts $out "layout $::env(CHECK_DEF)"
    puts $out "parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "placement estimates"}]"
    puts $out "late arrival of the rising edge from the clock pin, with the 5% derate\n"
    puts $out [join $lines \n]
    puts $out "\nLatest register pins"
    puts $out [join $worst_lines \n]
    puts $out "\nSRAM clock pins"
    puts $out [join $macro_lines \n]
    puts $out "\n$verdict"
    close $out
}
puts $verdict
exit [expr {$failures ? 1 : 0}]
