# Worst setup slack of the corrector's tap update loop (P2 to P5), at the slow
# corner in functional mode. openroad -no_init -exit checks/loop_slack.tcl with
# CHECK_DEF (a layout), optional CHECK_SPEF (its slow-corner parasitics, else
# placement estimates) and CHECK_PERIOD (a period to try, default the SDC's).
# Exits 1 on negative slack, or when no loop path is found.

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
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $rc_script
    estimate_parasitics -placement
}

# Loop registers: the tap banks and the pipeline registers of P2 to P5
set tap_pins [get_pins -quiet -hierarchical {u_wlc.*bank_tap*/D}]
set loop_pins [get_pins -quiet -hierarchical {u_wlc.*/D}]
if {[llength $tap_pins] == 0 || [llength $loop_pins] == 0} {
    puts "loop_slack: FAIL no corrector registers found"
    exit 1
}

set failures 0
foreach {name pins} [list taps $tap_pins corrector $loop_pins] {
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "loop_slack: FAIL no timed path to the $name registers"
        incr failures
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "loop_slack: %s %.3f ns" $name $slack]
    if {$slack < 0} {
        incr failures
    }
}
report_checks -path_delay max -to $tap_pins -fields {slew cap fanout} -digits 3

if {$failures} {
    puts "loop_slack: FAIL"
    exit 1
}
puts "loop_slack: PASS"
