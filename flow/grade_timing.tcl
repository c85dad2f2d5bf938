# Setup of a final layout with the core clock at another period (slow corner,
# functional mode, the views' slow parasitics): every endpoint's worst path,
# for flow/grade_timing.py to group by unit and kind.
# GRADE_DEF, GRADE_SPEF, GRADE_PERIOD, GRADE_OUT

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_def $::env(GRADE_DEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints iqc.sdc]
set period $::env(GRADE_PERIOD)
# The grade's period on the core clock, its crossing bounds with it
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]
read_spef $::env(GRADE_SPEF)

set fp [open $::env(GRADE_OUT) w]
puts $fp "# period $period"
puts $fp "# slack startpoint endpoint start_clock end_clock"
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set sc [get_property $path startpoint_clock]
    set ec [get_property $path endpoint_clock]
    puts $fp [format "%.3f %s %s %s %s" [get_property $path slack] $start $end \
        [expr {$sc eq "" ? "-" : [get_name $sc]}] [expr {$ec eq "" ? "-" : [get_name $ec]}]]
}
close $fp
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $::env(GRADE_OUT).paths
puts "grade_timing: [llength $paths] endpoints within 1 ns of the period"
