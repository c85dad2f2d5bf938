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

# Core size: start utilization, then the room that the SRAM rows and pins need
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set min_width [expr {2 * $corr_width + $min_center_gap}]
set min_height [expr {2 * $corr_height + $history_lift + $history_length + 2 * $pin_side_keepout + 120.0}]
set core_width [expr {max(sqrt($core_area), $min_width)}]
set core_height [expr {max($core_area / $core_width, $min_height)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
}
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
lassign $aspect_limits least_aspect most_aspect
if {$aspect > $most_aspect} {
    error "floorplan: aspect ratio [format %.2f $aspect] is over $most_aspect"
}

set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

set fp [open $out_dir/floorplan_size.txt w]
puts $fp [format "cell_area_um2 %.1f" $cell_area]
puts $fp [format "macro_area_um2 %.1f" $macro_area]
puts $fp [format "core_area_from_utilization_um2 %.1f" $core_area]
puts $fp [format "core_width_um %.2f" $core_width]
puts $fp [format "core_height_um %.2f" $core_height]
puts $fp [format "aspect_ratio %.3f" $aspect]
puts $fp [format "start_utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $fp

# Tracks: the cells' grid on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Correlation SRAMs: branches 0 and 1 on the north edge with pins facing south,
# branches 2 and 3 on the south edge mirrored so that their pins face north
proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
set north_y [expr {$core_uy - $corr_height}]
place_sram [lindex $corr_srams 0] $core_lx $north_y R0
place_sram [lindex $corr_srams 1] [expr {$core_ux - $corr_width}] $north_y R0
place_sram [lindex $corr_srams 2] $core_lx $core_ly MX
place_sram [lindex $corr_srams 3] [expr {$core_ux - $corr_width}] $core_ly MX

# History SRAMs: branches 0-1 west and 2-3 east, pins facing the core, low on
# each edge but clear of the south row so that its pins stay reachable
set history_y [expr {$core_ly + $corr_height + $history_lift}]
place_sram [lindex $history_srams 0] $core_lx $history_y R90
place_sram [lindex $history_srams 1] [expr {$core_ux - $history_depth}] $history_y R270

# Keep-outs: rows cut with a halo round every macro, and a deeper placement
# blockage in front of the pin edge for the pins' escape routes
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
proc keep_out {lx ly ux uy} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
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
