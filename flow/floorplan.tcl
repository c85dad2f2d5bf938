# Floorplan: core size, macros, keep-outs, tracks, pins, scan flops and power grid

source [file join [file dirname [info script]] load.tcl]
set out_dir $::env(FLOW_OUT)

read_verilog $::env(FLOW_NETLIST)
link_design iqc
set ::env(SIGNOFF_MODE) impl
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Areas of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Macros by master, ordered by their branch: the number after u_corr_sram or
# u_hist_sram in the name, else the last index in it (g_ram[2].u_ram.u_macro)
proc branch_of {name} {
    if {[regexp {u_(?:corr|hist)_sram(\d+)} $name -> index]} {
        return $index
    }
    if {[regexp {(\d+)\D*$} $name -> index]} {
        return $index
    }
    error "floorplan: cannot tell the branch of $name"
}
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        lappend found [list [branch_of [$inst getName]] $inst]
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set corr_srams [macros_of $corr_master]
set history_srams [macros_of $history_master]
if {[llength $corr_srams] != 4 || [llength $history_srams] != 2} {
    error "floorplan: expected 4 correlation and 2 history SRAMs"
}
foreach inst [concat $corr_srams $history_srams] {
    puts "floorplan: [$inst getName] is branch [branch_of [$inst getName]] of [[$inst getMaster] getName]"
}
set corr_master_db [[lindex $corr_srams 0] getMaster]
set history_master_db [[lindex $history_srams 0] getMaster]
set corr_width [um [$corr_master_db getWidth]]
set corr_height [um [$corr_master_db getHeight]]
set history_length [um [$history_master_db getWidth]]
set history_depth [um [$history_master_db getHeight]]

# Core size: the frozen outline, which must be the one that the netlist that
# froze it gives at the start utilization
source [file join [file dirname [info script]] outline.tcl]
lassign [derived_core $cell_area $macro_area] core_width core_height margin_x margin_y
set derived [list $core_width $core_height]
lassign $frozen_netlist frozen_cell_area frozen_macro_area
lassign [derived_core $frozen_cell_area $frozen_macro_area] frozen_width frozen_height
if {$frozen_width != [lindex $frozen_core 0] || $frozen_height != [lindex $frozen_core 1]} {
    error "floorplan: frozen core $frozen_core is not the $frozen_width x $frozen_height of its netlist"
}
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set aspect [expr {$die_width / $die_height}]
lassign $aspect_limits least_aspect most_aspect
if {$aspect < $least_aspect || $aspect > $most_aspect} {
    error "floorplan: die aspect [format %.4f $aspect] is outside $aspect_limits"
}
if {$die_width * $die_height > $die_area_limit} {
    error "floorplan: die of [format %.0f [expr {$die_width * $die_height}]] um2 is over $die_area_limit"
}

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

set fp [open $out_dir/floorplan_size.txt w]
puts $fp [format "cell_area_um2 %.1f" $cell_area]
puts $fp [format "macro_area_um2 %.1f" $macro_area]
puts $fp [format "derived_core_um %.2f %.2f" {*}$derived]
puts $fp [format "core_width_um %.2f" $core_width]
puts $fp [format "core_height_um %.2f" $core_height]
puts $fp [format "die_width_um %.2f" $die_width]
puts $fp [format "die_height_um %.2f" $die_height]
puts $fp [format "die_aspect %.4f" $aspect]
puts $fp [format "start_utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $fp

# Tracks: the cells' grid on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Correlation SRAMs: two rows at the north edge that face each other across
# the window's channel, branches 0 and 1 flush with the core top (R0, pins
# south), branches 2 and 3 below the channel (MX, pins north). Each row is
# centred on the core, its SRAMs on the site grid and the edges of its gap
# on the gcell grid, so every bit of the write word reaches its four pins
# within one SRAM width and gap across and the channel down.
proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
set site_width 0.48
set gap_west [expr {round((($core_lx + $core_ux) / 2 - $corr_row_gap / 2) / $route_gcell) * $route_gcell}]
set row_west [expr {$core_lx + floor(($gap_west - $corr_width - $core_lx) / $site_width + 1e-6) * $site_width}]
set row_east [expr {$gap_west + round($corr_row_gap / $route_gcell) * $route_gcell}]
set north_y [expr {$core_uy - $corr_height}]
set channel_y [expr {$north_y - $corr_channel - $corr_height}]
place_sram [lindex $corr_srams 0] $row_west $north_y R0
place_sram [lindex $corr_srams 1] $row_east $north_y R0
place_sram [lindex $corr_srams 2] $row_west $channel_y MX
place_sram [lindex $corr_srams 3] $row_east $channel_y MX

# History SRAMs: south corners, pins facing north into the logger's area,
# branches 0 and 1 west and 2 and 3 east; the south pins use the gap between
place_sram [lindex $history_srams 0] $core_lx $core_ly MX
place_sram [lindex $history_srams 1] [expr {$core_ux - $history_length}] $core_ly MX

# Keep-outs: rows cut with a halo round every macro, and a deeper placement
# blockage in front of the pin edge for the pins' escape routes
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
proc keep_out {lx ly ux uy} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
}
foreach inst [concat $corr_srams $history_srams] {
    set box [$inst getBBox]
    set lx [um [$box xMin]]
    set ly [um [$box yMin]]
    set ux [um [$box xMax]]
    set uy [um [$box yMax]]
    switch [$inst getOrient] {
        R0   { keep_out [expr {$lx - $macro_halo}] [expr {$ly - $pin_side_keepout}] [expr {$ux + $macro_halo}] $ly }
        MX   { keep_out [expr {$lx - $macro_halo}] $uy [expr {$ux + $macro_halo}] [expr {$uy + $pin_side_keepout}] }
        R90  { keep_out $ux [expr {$ly - $macro_halo}] [expr {$ux + $pin_side_keepout}] [expr {$uy + $macro_halo}] }
        R270 { keep_out [expr {$lx - $pin_side_keepout}] [expr {$ly - $macro_halo}] $lx [expr {$uy + $macro_halo}] }
    }
}

# Gap of the lower correlation row: the wires between the channel and the
# middle cross the row only there or round its ends, so it holds no cells.
# Its rows go too, and with them their rails and via stacks, so that the
# upright wires get every track of Metal2 and Metal4. The north gap stays
# open for the correlator's operand logic beside the symbol-memory pins.
set gap_lx [um [[[lindex $corr_srams 2] getBBox] xMax]]
set gap_ux [um [[[lindex $corr_srams 3] getBBox] xMin]]
set gap_ly [expr {[um [[[lindex $corr_srams 2] getBBox] yMin]] - $pin_side_keepout}]
set gap_uy [um [[[lindex $corr_srams 2] getBBox] yMax]]
set gap_blockage [keep_out $gap_lx $gap_ly $gap_ux $gap_uy]
$gap_blockage setMaxDensity [expr {100.0 * $corr_gap_density}]
set gap_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round(($gap_lx - $macro_halo) * $dbu) && [$box xMax] <= round(($gap_ux + $macro_halo) * $dbu)
        && [$box yMin] >= round(($gap_ly - $macro_halo) * $dbu) && [$box yMax] <= round(($gap_uy + $macro_halo) * $dbu)} {
        odb::dbRow_destroy $row
        incr gap_rows
    }
}
puts "floorplan: $gap_rows rows taken out of the lower row's gap"

# Pins
source [file join [file dirname [info script]] pins.tcl]

# Scan flops replace the plain ones before the grid is built
source [file join [file dirname [info script]] scan_insert.tcl]

write_db $out_dir/floorplan_unpowered.odb

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
write_verilog $out_dir/floorplan.v
