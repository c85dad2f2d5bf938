# Segment currents of both supply nets at the flow's vectorless estimate, fed
# at the chip grid's crossings as sign-off feeds the block

source [file join [file dirname [info script]] load.tcl]
set out_dir $::env(EM_OUT)
set stage vectorless
set ir_sources $::env(EM_SOURCES)
set ir_em_dir $out_dir

read_def $::env(EM_DEF)
set ::env(SIGNOFF_MODE) impl
set ::clock_tree_built 1
read_sdc $::env(EM_SDC)
source $rc_script
estimate_parasitics -placement

file delete -force $out_dir/$stage.summary.txt
source [file join [file dirname [info script]] ir_estimate.tcl]

set handle [open $out_dir/$stage.power.rpt]
set report [read $handle]
close $handle
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report - total]} {
    error "power_em_vectorless: no total in $out_dir/$stage.power.rpt"
}
set fp [open $out_dir/$stage.summary.txt a]
puts $fp [format "power_mw %.1f" [expr {$total * 1e3}]]
close $fp

# Cells of highest power, which set the current of a rail next to its stack
report_power -corner slow -instances [get_cells *] > $out_dir/$stage.instances_all.rpt
set rows {}
set handle [open $out_dir/$stage.instances_all.rpt]
set block [ord::get_db_block]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line - watts name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && $inst ne "" && ![[$inst getMaster] isBlock]} {
            lappend rows [list $watts $name]
        }
    }
}
close $handle
if {![llength $rows]} {
    error "power_em_vectorless: no cell power in $out_dir/$stage.instances_all.rpt"
}
file delete $out_dir/$stage.instances_all.rpt
set fp [open $out_dir/$stage.instances.rpt w]
puts $fp "power_mW current_mA instance"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 19] {
    lassign $row watts name
    puts $fp [format "%.4f %.4f %s" [expr {$watts * 1e3}] [expr {$watts / $supply * 1e3}] $name]
}
close $fp
