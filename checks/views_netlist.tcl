# Port slacks of the hand-off netlist at one corner, for the views check

source [file join [file dirname [info script]] .. flow settings.tcl]
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set figures $views/check_views_${corner}_netlist.txt
if {[info exists ::env(CHECK_FIGURES)]} {
    set figures $::env(CHECK_FIGURES)
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $views/$view_cell.v
link_design $view_cell

source [file join [file dirname [info script]] views_ports.tcl]
# Read after the constraints, since a load set later is timed wrongly until
# the parasitics are read again
read_spef $views/${view_cell}_$corner.spef

set slacks [port_slacks]
set out [open $figures w]
dict for {name values} $slacks {
    puts $out "$name [join $values { }]"
}
close $out
set timed [llength [lmap {name values} $slacks {expr {"INF" in $values ? [continue] : $name}}]]
puts "check_views: $corner netlist [dict size $slacks] ports, $timed timed, in $figures"
