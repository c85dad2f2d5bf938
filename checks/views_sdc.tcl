# Reads one mode's hand-off constraints alone against the hand-off netlist

source [file join [file dirname [info script]] .. flow settings.tcl]
set views $::env(CHECK_VIEWS)
set mode $::env(CHECK_MODE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_verilog $views/$view_cell.v
link_design $view_cell

# A fresh session for each mode, so that nothing of the other mode remains
read_sdc $views/${view_cell}_$mode.sdc
set failures 0
set periods [lmap clock [all_clocks] {format "%s %.2f" [get_name $clock] [get_property $clock period]}]
puts "check_views: $mode constraints read, clocks [join $periods {, }] ns"
if {[llength $periods] != 2} {
    puts "check_views: $mode FAIL expected the clocks clk and pclk"
    incr failures
}

# In functional mode the resets carry a bound from the pins instead of an
# input delay, which check_setup reports
sta::with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
}
set expected [expr {$mode eq "func" ? "Warning: There are 2 input ports missing set_input_delay.\n  presetn\n  rst_n" : ""}]
if {[string trim $setup_report] ne $expected} {
    puts "check_views: $mode FAIL check_setup:\n[string trim $setup_report]"
    incr failures
} else {
    puts "check_views: $mode check_setup clean[expr {$mode eq "func" ? " but for the resets' input delay" : ""}]"
}

read_spef $views/${view_cell}_slow.spef
# One path a group comes back, so the least of them is the worst
set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max] {get_property $path slack}]]
set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min] {get_property $path slack}]]
puts [format "check_views: %s slow corner worst setup slack %.3f ns, hold %.3f ns" $mode $setup $hold]
if {$setup < 0 || $hold < 0} {
    incr failures
}

if {$failures} {
    puts "check_views: $mode FAIL"
    exit 1
}
puts "check_views: $mode PASS"
