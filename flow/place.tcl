# Placement: timing-driven global placement, read registers and scan chains,
# port buffers, placement again, spare cells, design repair, setup repair,
# legal placement and rail stacks beside the hottest cells

source [file join [file dirname [info script]] load.tcl]
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOW_IN)/floorplan.odb
set ::env(SIGNOFF_MODE) impl
read_sdc $::env(FLOW_SDC)
set_max_transition $repair_max_transition [current_design]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

source [file join [file dirname [info script]] write_path.tcl]

# Window update under the lower row's gap
# Left free, the placer put the update logic under the lower correlation
# row near its gap in one layout and hundreds of um away in another, and the
# write's slack moved with it. A region just under the gap, where the read
# words come down and the write word goes up, holds it in one place. The
# other users of the read registers (peak search, APB read word) join it, so
# that the read words end there instead of running on under the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lower_row [lrange [lsort -integer -index 1 [lmap sram [get_cells -hierarchical -filter "ref_name == $corr_master" *] {
    set box [[sta::sta_to_db_inst $sram] getBBox]
    list [$box xMin] [$box yMin] [$box xMax]
}]] 0 1]
set gap_lx [tcl::mathfunc::min [lindex $lower_row 0 2] [lindex $lower_row 1 2]]
set gap_ux [tcl::mathfunc::max [lindex $lower_row 0 0] [lindex $lower_row 1 0]]
set row_bottom [lindex $lower_row 0 1]
set update_cells [write_path_cells]
set known [dict create]
foreach cell $update_cells {
    dict set known [get_full_name $cell] 1
}
set capture_outputs [get_pins -of_objects [get_cells -hierarchical u_window.captured*] -filter "direction == output"]
foreach cell [get_fanout -from $capture_outputs -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $known $name] || [string match u_window.captured* $name]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    dict set known $name 1
    lappend update_cells $cell
}
set update_area 0.0
foreach cell $update_cells {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set update_area [expr {$update_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set region_width [expr {$gap_ux - $gap_lx + 2 * round($update_region_reach * $dbu)}]
set region_height [expr {round($update_area / $update_region_density / ($region_width / double($dbu)) * $dbu)}]
set region_top [expr {$row_bottom - round($macro_halo * $dbu)}]
set region_left [expr {$gap_lx - round($update_region_reach * $dbu)}]
set region [odb::dbRegion_create $block window_update]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_left [expr {$region_top - $region_height}] [expr {$region_left + $region_width}] $region_top
set group [odb::dbGroup_create $region window_update]
foreach cell $update_cells {
    $group addInst [sta::sta_to_db_inst $cell]
}
puts [format "place: %d update cells, %.0f um2, in %.1f x %.1f um under the lower gap" [llength $update_cells] \
    $update_area [expr {$region_width / double($dbu)}] [expr {$region_height / double($dbu)}]]

# Registers on the late clock do not end a scan chain
set late_ends [lmap cell [late_clock_registers] {[sta::sta_to_db_inst $cell] getName}]

# First placement, with the scan inputs still on their own outputs
global_placement -timing_driven -density $place_density

source [file join [file dirname [info script]] macro_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# A buffer at every port, the scan ports included now that they are wired
buffer_ports

# Port buffers stay. Setup repair with a margin above zero took the buffers
# off five symbol-memory inputs, and sign-off wants one between every port
# and the logic. The net between port and buffer is kept, so that repair may
# still size the buffer, which an output port's slew needed.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
    }
}

# Placement again with the chains, then repair on estimated wires
global_placement -timing_driven -density $place_density -incremental
source [file join [file dirname [info script]] spares.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
foreach flop $pinned {
    $flop setPlacementStatus PLACED
}

# Rail stacks beside the hottest cells
# The grid gives each rail a stack of its net every 4.5 um. Where the cells
# between two of them draw more than hot_stretch_ma at the flow's vectorless
# estimate, one more stack up to Metal5 goes midway, with a Metal5 bridge over
# the rail to the full stack beside it. The cells are placed and the router
# has not run, so no wire is in the way.
set_power_activity -input -activity 0.2
set_power_activity -input_port clk -activity 2
set_power_activity -input_port pclk -activity 2
set supply 1.08
set cell_currents {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    lappend cell_currents [list $inst [expr {[lindex [sta::instance_power $cell slow] 3] / $supply * 1e3}]]
}

proc via_of {shape} {
    set via [$shape getBlockVia]
    if {$via eq "NULL" || $via eq ""} {
        set via [$shape getTechVia]
    }
    return $via
}

proc add_hot_stacks {net_name cell_currents threshold_ma stretch bridge_width report} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$tech getManufacturingGrid]
    set net [$block findNet $net_name]

    # The net's vias and fill by point
    set vias_at {}
    set fill_at {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                dict lappend vias_at [$shape getViaXY] [via_of $shape]
            } elseif {[$shape getWireShapeType] eq "DRCFILL"} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                dict lappend fill_at "$x $y" [list [$shape getTechLayer] [expr {[$shape xMin] - $x}] [expr {[$shape yMin] - $y}] \
                    [expr {[$shape xMax] - $x}] [expr {[$shape yMax] - $y}]]
            }
        }
    }

    # Rail stacks by rail: whether they reach TopMetal1, and the reach of
    # their Metal5 pad, which is the TopVia1 pad of a full stack and the Via4
    # pad of one that stops at Metal5
    set stacks {}
    set template ""
    dict for {point vias} $vias_at {
        set bottoms [lmap via $vias {[$via getBottomLayer] getName}]
        if {"Metal1" ni $bottoms} continue
        lassign $point x y
        set full [expr {"Metal5" in $bottoms}]
        set pad_via [expr {$full ? "Metal5" : "Metal4"}]
        set pad ""
        foreach via $vias {
            if {[[$via getBottomLayer] getName] ne $pad_via} continue
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] eq "Metal5"} {
                    set pad [list [$box xMin] [$box xMax]]
                }
            }
        }
        dict lappend stacks $y [list $x $full $pad]
        if {$full && $template eq ""} {
            set template $point
        }
    }
    if {$template eq ""} {
        error "place: $net_name has no rail stack up to TopMetal1"
    }
    set template_vias {}
    set new_pad ""
    foreach via [dict get $vias_at $template] {
        set bottom [[$via getBottomLayer] getName]
        if {$bottom eq "Metal5"} continue
        lappend template_vias $via
        if {$bottom ne "Metal4"} continue
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "Metal5"} {
                set new_pad [list [$box xMin] [$box xMax]]
            }
        }
    }
    set template_fill {}
    if {[dict exists $fill_at $template]} {
        set template_fill [dict get $fill_at $template]
    }
    dict for {y row} $stacks {
        dict set stacks $y [lsort -integer -index 0 $row]
    }

    # Current of each stretch between two stacks at most one stretch apart,
    # from the cells whose rail it is, spread over their width
    set load {}
    foreach item $cell_currents {
        lassign $item inst current
        set box [$inst getBBox]
        set upright [expr {[$inst getOrient] in {R0 MY}}]
        set top_rail [expr {$net_name eq "VDD" ? $upright : !$upright}]
        set y [expr {$top_rail ? [$box yMax] : [$box yMin]}]
        if {![dict exists $stacks $y]} continue
        set row [dict get $stacks $y]
        set xs [lmap stack $row {lindex $stack 0}]
        set first [expr {max(0, [lsearch -integer -sorted -bisect $xs [$box xMin]])}]
        set last [lsearch -integer -sorted -bisect $xs [$box xMax]]
        set width [expr {double([$box xMax] - [$box xMin])}]
        for {set index $first} {$index <= $last && $index < [llength $xs] - 1} {incr index} {
            set left [lindex $xs $index]
            set right [lindex $xs [expr {$index + 1}]]
            if {$right - $left > $stretch} continue
            set overlap [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
            if {$overlap <= 0} continue
            set key "$y $index"
            set sum [expr {[dict exists $load $key] ? [dict get $load $key] : 0.0}]
            dict set load $key [expr {$sum + $current * $overlap / $width}]
        }
    }

    # A stack midway in each hot stretch, bridged to the full stack
    set half_width [expr {$bridge_width / 2}]
    set metal5 [$tech findLayer Metal5]
    set dbu [$block getDbUnitsPerMicron]
    set swire [odb::dbSWire_create $net ROUTED]
    set added 0
    set hot {}
    dict for {key current} $load {
        if {$current <= $threshold_ma} continue
        lassign $key y index
        lassign [lindex [dict get $stacks $y] $index] left left_full left_pad
        lassign [lindex [dict get $stacks $y] [expr {$index + 1}]] right right_full right_pad
        lappend hot [list [expr {$y / double($dbu)}] [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $current]
        set x [expr {round(($left + $right) / 2.0 / $grid) * $grid}]
        foreach via $template_vias {
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
        foreach fill $template_fill {
            lassign $fill layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
        }
        if {$right_full && !$left_full} {
            set low [expr {$x + [lindex $new_pad 0]}]
            set high [expr {$right + [lindex $right_pad 1]}]
        } else {
            set low [expr {$left + [lindex $left_pad 0]}]
            set high [expr {$x + [lindex $new_pad 1]}]
        }
        odb::dbSBox_create $swire $metal5 $low [expr {$y - $half_width}] $high [expr {$y + $half_width}] STRIPE
        incr added
    }
    foreach item [lsort -real -decreasing -index 3 $hot] {
        puts $report [format "%s %.2f %.2f %.2f %.3f" $net_name {*}$item]
    }
    puts "place: $added stacks beside hot cells on the $net_name rails"
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hot_stretch [expr {round($hot_stretch_um * $dbu) + 1}]
set bridge_width [expr {round($metal5_width * $dbu)}]
set report [open $out_dir/place.hot_stretches.rpt w]
puts $report "net rail_y_um from_x_um to_x_um current_mA"
foreach net_name {VDD VSS} {
    add_hot_stacks $net_name $cell_currents $hot_stretch_ma $hot_stretch $bridge_width $report
    check_power_grid -net $net_name
}
close $report

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] congestion.tcl]
