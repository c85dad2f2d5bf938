# Reads each mode's hand-off constraints against the hand-off netlist at the
# slow corner. openroad -no_init -exit checks/views_sdc.tcl with CHECK_VIEWS
# (the views folder). An SDC line that does not apply stops the script.

source [file join [file dirname [info script]] .. flow settings.tcl]
set views $::env(CHECK_VIEWS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_verilog $views/iqc.v
link_design iqc

# Each file stands alone, so every mode has its own clocks once read
foreach mode {func shift} {
    read_sdc $views/iqc_$mode.sdc
    set periods [lmap clock [all_clocks] {format "%s %.2f" [get_name $clock] [get_property $clock period]}]
    puts "check_views: $mode constraints read, clocks [join $periods {, }] ns"
}
puts "check_views: constraints of both modes read"
