# Picture of a layout: openroad -gui, offscreen, reads the DEF and saves a PNG

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Misc/Instances/*" visible true
# Supply nets hide the cells at this scale: IMAGE_GRID=0 leaves them out
set grid [expr {[info exists ::env(IMAGE_GRID)] ? $::env(IMAGE_GRID) : 1}]
gui::set_display_controls "Nets/Power" visible $grid
gui::set_display_controls "Nets/Ground" visible $grid
# Without -area the offscreen view has no size to draw, so the die is named
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
if {[info exists ::env(IMAGE_AREA)]} {
    set area $::env(IMAGE_AREA)
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -area $area -width $width [file normalize $::env(IMAGE_PNG)]
exit
