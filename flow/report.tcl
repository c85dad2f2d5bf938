# Timing and size reports of a stage, setup at the slow corner and hold at
# both, with ideal clocks before the tree. Called at the end of a stage.

estimate_parasitics -placement
set stage [file rootname [file tail [info script]]]
if {[info exists ::env(FLOW_STAGE)]} {
    set stage $::env(FLOW_STAGE)
}
set rpt $out_dir/$stage

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $rpt.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $rpt.hold.rpt
report_checks -path_delay max -format end -group_path_count 200 > $rpt.setup_ends.rpt
source [file join [file dirname [info script]] setup_ends.tcl]
write_setup_ends $rpt.ends.tsv

set fp [open $rpt.summary.txt w]
puts $fp [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $fp [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $fp [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $fp [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
foreach clock {clk pclk} {
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    if {[llength $paths]} {
        puts $fp [format "setup_wns_%s_ns %.3f" $clock [get_property [lindex $paths 0] slack]]
    }
}
set cells 0
set flops 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[string match sg13g2_*df* [$master getName]]} {
        incr flops
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts $fp "cells $cells"
puts $fp "flops $flops"
puts $fp [format "cell_area_um2 %.1f" $area]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]
puts $fp [format "core_area_um2 %.1f" $core_area]
close $fp
report_design_area

source [file join [file dirname [info script]] ir_estimate.tcl]
