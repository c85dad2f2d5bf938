# Setup slack of the tap update loop (P2 to P5), slow corner, functional mode

source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set ::SIGNOFF_MODE func
if {[info exists ::env(CHECK_SPEF)]} {
    set ::clock_tree_built 1
}
read_sdc [file join [file dirname [info script]] .. constraints iqc.sdc]
if {[info exists ::env(CHECK_PERIOD)]} {
    # A shorter period is the way to see this check fail
    create_clock -name clk -period $::env(CHECK_PERIOD) [get_ports clk]
    set_clock_uncertainty -setup 0.22 [get_clocks clk]
}
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
    # An exception on the loop is the way to see the one-cycle test fail
    read_sdc $::env(CHECK_EXTRA_SDC)
}
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $rc_script
    estimate_parasitics -placement
}
set period [get_property [get_clocks clk] period]

# Loop registers: the tap banks and the pipeline registers of P2 to P5
set tap_pins [get_pins -quiet -hierarchical {u_wlc.*bank_tap*/D}]
set loop_pins [get_pins -quiet -hierarchical {u_wlc.*/D}]
if {[llength $tap_pins] == 0 || [llength $loop_pins] == 0} {
    puts "loop_slack: FAIL no corrector registers found"
    exit 1
}

set failures 0
set lines {}
foreach {name pins} [list taps $tap_pins corrector $loop_pins] {
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "loop_slack: FAIL no timed path to the $name registers"
        incr failures
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend lines [format "loop_slack: %s %.3f ns" $name $slack]
    if {$slack < 0} {
        incr failures
    }
}

# The worst tap path must be a plain clk to clk path captured one period
# after launch. An exception on the loop would show as another group or a
# later capture edge.
sta::with_output_to_variable worst_path [list report_checks -path_delay max -to $tap_pins \
    -format full_clock_expanded -digits 3]
set edges [regexp -all -inline -line {^\s+\S+\s+(\S+)\s+clock clk \(rise edge\)$} $worst_path]
set group ""
regexp -line {^Path Group: (\S+)} $worst_path -> group
if {[llength $edges] != 4 || $group ne "clk" || abs([lindex $edges 3] - [lindex $edges 1] - $period) > 1e-6} {
    lappend lines "loop_slack: FAIL worst tap path is in group '$group' with clock edges {[lmap {line time} $edges {set time}]}"
    incr failures
} else {
    lappend lines [format "loop_slack: taps captured one period (%.2f ns) after launch, path group clk" $period]
}
set verdict [expr {$failures ? "loop_slack: FAIL" : "loop_slack: PASS"}]

foreach line $lines {
    puts $line
}
puts $worst_path
if {[info exists ::env(CHECK_REPORT)]} {
    set out [open $::env(CHECK_REPORT) w]
    puts $out "Tap update loop, setup at the slow corner in functional mode"
    puts $out "layout $::env(CHECK_DEF)"
    puts $out "parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "placement estimates"}]"
    puts $out "clk period [format %.2f $period] ns, [llength $tap_pins] tap register inputs, [llength $loop_pins] corrector register inputs\n"
    puts $out [join $lines \n]
    puts $out "\nWorst tap register endpoints"
    close $out
    report_checks -path_delay max -to $tap_pins -group_path_count 10 -endpoint_path_count 1 \
        -format end -digits 3 >> $::env(CHECK_REPORT)
    set out [open $::env(CHECK_REPORT) a]
    puts $out "Worst tap path"
    puts $out $worst_path
    puts $out $verdict
    close $out
}

puts $verdict
exit [expr {$failures ? 1 : 0}]
