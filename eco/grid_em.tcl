# Release 1.2 grid ECO: rail stacks up to Metal5 under the product registers

namespace eval grid_em {}

proc grid_em::um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc grid_em::via_of {shape} {
    set via [$shape getBlockVia]
    if {$via eq "NULL" || $via eq ""} {
        set via [$shape getTechVia]
    }
    return $via
}

# Shapes of the other nets in a window, by layer. OpenROAD's Tcl cannot read
# the rectangle of a routed patch, so a patch counts as a square around its
# point, 0.7 um each way; the router's patches here reach 0.695 um at most.
proc grid_em::shapes_near {skip window layers} {
    set block [ord::get_db_block]
    lassign $window low bottom high top
    set patch_reach [expr {int(0.7 * [$block getDbUnitsPerMicron])}]
    set decoder [odb::dbWireDecoder]
    set boxes {}
    foreach net [$block getNets] {
        if {$net eq $skip} continue
        set owner [$net getName]
        set found {}

        # Supply wires and vias
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    continue
                }
                lassign [$shape getViaXY] x y
                foreach box [[via_of $shape] getBoxes] {
                    lappend found [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }

        # Routed wires, vias and patches
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            $decoder begin $wire
            set layer ""
            set width 0
            set last {}
            while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                    set layer [$decoder getLayer]
                    set width [$layer getWidth]
                    set last {}
                } elseif {$op == $odb::dbWireDecoder_RULE} {
                    set width [[$decoder getRule] getWidth]
                } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                    set extension [expr {$width / 2}]
                    if {$op == $odb::dbWireDecoder_POINT} {
                        set point [$decoder getPoint]
                    } else {
                        lassign [$decoder getPoint_ext] px py given
                        set point [list $px $py]
                        set extension [expr {max($extension, $given)}]
                    }
                    if {[llength $last]} {
                        lassign $last ax ay
                        lassign $point bx by
                        set half [expr {$width / 2}]
                        set along_x [expr {$ax != $bx ? $extension : $half}]
                        set along_y [expr {$ay != $by ? $extension : $half}]
                        lappend found [list [$layer getName] [expr {min($ax, $bx) - $along_x}] [expr {min($ay, $by) - $along_y}] \
                            [expr {max($ax, $bx) + $along_x}] [expr {max($ay, $by) + $along_y}]]
                    }
                    set last $point
                } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
                    if {$op == $odb::dbWireDecoder_VIA} {
                        set via [$decoder getVia]
                    } else {
                        set via [$decoder getTechVia]
                    }
                    lassign $last px py
                    foreach box [$via getBoxes] {
                        lappend found [list [[$box getTechLayer] getName] [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                            [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
                    }
                    if {[$layer getName] eq [[$via getBottomLayer] getName]} {
                        set layer [$via getTopLayer]
                    } else {
                        set layer [$via getBottomLayer]
                    }
                    set width [$layer getWidth]
                } elseif {$op == $odb::dbWireDecoder_RECT} {
                    lassign $last px py
                    lappend found [list [$layer getName] [expr {$px - $patch_reach}] [expr {$py - $patch_reach}] \
                        [expr {$px + $patch_reach}] [expr {$py + $patch_reach}]]
                }
            }
        }

        foreach box $found {
            lassign $box layer x0 y0 x1 y1
            if {$layer ni $layers || $x1 < $low || $x0 > $high || $y1 < $bottom || $y0 > $top} continue
            dict lappend boxes $layer [list $x0 $y0 $x1 $y1 $owner]
        }
    }
    $decoder -delete
    return $boxes
}

# Nets closer to a box than the layer's spacing; metal takes the spacing for
# the box's width over its whole length
proc grid_em::blocking {obstacles layer x0 y0 x1 y1} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {[$tech_layer getType] eq "CUT"} {
        set spacing [$tech_layer getSpacing]
    } else {
        set spacing [$tech_layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] [expr {max($x1 - $x0, $y1 - $y0)}]]
    }
    set nets {}
    if {[dict exists $obstacles $layer]} {
        foreach shape [dict get $obstacles $layer] {
            lassign $shape ox0 oy0 ox1 oy1 owner
            if {$ox0 < $x1 + $spacing && $ox1 > $x0 - $spacing && $oy0 < $y1 + $spacing && $oy1 > $y0 - $spacing} {
                lappend nets $owner
            }
        }
    }
    return $nets
}

proc grid_em::stack_blocking {obstacles boxes x y} {
    set nets {}
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        lappend nets {*}[blocking $obstacles $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    return [lsort -unique $nets]
}

# A stack beside a hot register takes part of its current before it runs
# along the rail to the next TopMetal1 strap. The new stacks stop at Metal5,
# where a strap over the rail joins them to the full stacks on either side.
proc grid_em::add_rail_stacks {net_name registers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$tech getManufacturingGrid]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
        error "grid_em: no net $net_name"
    }

    # Registers by RTL name; the netlist adds escapes and a cell suffix
    set insts {}
    foreach name $registers {
        set found ""
        foreach inst [$block getInsts] {
            set plain [string map {\\ {}} [$inst getName]]
            if {$plain eq $name || [string first "$name\$" $plain] == 0} {
                set found $inst
                break
            }
        }
        if {$found eq ""} {
            error "grid_em: no register $name in the layout"
        }
        lappend insts $found
    }

    # The rail they share
    set rail ""
    foreach inst $insts {
        set box [$inst getBBox]
        set own ""
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal1"} continue
                if {[$shape xMin] > [$box xMin] || [$shape xMax] < [$box xMax]} continue
                foreach edge [list [$box yMin] [$box yMax]] {
                    if {[$shape yMin] < $edge && [$shape yMax] > $edge} {
                        set own $shape
                    }
                }
            }
        }
        if {$own eq ""} {
            error "grid_em: [$inst getName] has no $net_name rail"
        }
        if {$rail ne "" && $own ne $rail} {
            error "grid_em: the registers do not share one $net_name rail"
        }
        set rail $own
    }
    set rail_y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    set span_low [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
    set span_high [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
    puts "grid_em: $net_name rail at y [um $rail_y] um, registers from x [um $span_low] to [um $span_high] um"

    # Vias and fill by point. The strap takes the width of the net's
    # narrowest Metal5 strap, which the current density check assumes.
    set vias_at {}
    set fill_at {}
    set strap_width ""
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                dict lappend vias_at [$shape getViaXY] [via_of $shape]
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set type [$shape getWireShapeType]
            if {$layer eq "Metal5" && $type eq "STRIPE" && [$shape getDX] > [$shape getDY]} {
                if {$strap_width eq "" || [$shape getDY] < $strap_width} {
                    set strap_width [$shape getDY]
                }
            }
            if {$layer in {Metal2 Metal3 Metal4} && $type eq "DRCFILL"} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                dict lappend fill_at "$x $y" [list $layer [expr {[$shape xMin] - $x}] [expr {[$shape yMin] - $y}] \
                    [expr {[$shape xMax] - $x}] [expr {[$shape yMax] - $y}]]
            }
        }
    }
    if {$strap_width eq ""} {
        error "grid_em: $net_name has no Metal5 strap"
    }

    # Stacks on the rail, and the full ones up to TopMetal1
    set stacks {}
    set full_stacks {}
    dict for {point vias} $vias_at {
        lassign $point x y
        if {$y != $rail_y || $x < [$rail xMin] || $x > [$rail xMax]} continue
        set bottoms [lmap via $vias {[$via getBottomLayer] getName}]
        if {"Metal1" ni $bottoms} continue
        lappend stacks $x
        if {"Metal5" in $bottoms} {
            lappend full_stacks $x
        }
    }
    set stacks [lsort -integer $stacks]
    set full_stacks [lsort -integer $full_stacks]
    if {[llength $full_stacks] < 2} {
        error "grid_em: fewer than two stacks on the rail"
    }
    set pitch [expr {[lindex $full_stacks end] - [lindex $full_stacks 0]}]
    foreach left [lrange $full_stacks 0 end-1] right [lrange $full_stacks 1 end] {
        set pitch [expr {min($pitch, $right - $left)}]
    }

    # Template: a full stack's vias and fill up to Metal5
    set template_point "[lindex $full_stacks 0] $rail_y"
    set template_vias {}
    foreach via [dict get $vias_at $template_point] {
        if {[[$via getBottomLayer] getName] in {Metal1 Metal2 Metal3 Metal4}} {
            lappend template_vias $via
        }
    }
    set template_fill {}
    if {[dict exists $fill_at $template_point]} {
        set template_fill [dict get $fill_at $template_point]
    }
    set template_boxes $template_fill
    foreach via $template_vias {
        foreach box [$via getBoxes] {
            lappend template_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Other nets around the registers
    set window [list [expr {$span_low - 2 * $pitch}] [expr {$rail_y - 3 * $dbu}] \
        [expr {$span_high + 2 * $pitch}] [expr {$rail_y + 3 * $dbu}]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign $window low bottom high top
        if {[$box xMax] > $low && [$box xMin] < $high && [$box yMax] > $bottom && [$box yMin] < $top} {
            error "grid_em: macro [$inst getName] lies beside the rail"
        }
    }
    set obstacles [shapes_near $net $window {Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}]

    # New stacks, at most one between two full stacks over the registers.
    # A stack within a quarter pitch of a full one shares its stretch of rail
    # and takes little current, so the free point nearest the middle of the
    # rest is taken.
    set quarter [expr {$pitch / 4}]
    set new_stacks {}
    foreach left [lrange $full_stacks 0 end-1] right [lrange $full_stacks 1 end] {
        if {$right <= $span_low || $left >= $span_high} continue
        set taken 0
        foreach x $stacks {
            if {$x > $left && $x < $right} {
                set taken 1
            }
        }
        if {$taken} continue
        set low [expr {max($left + $quarter, $span_low)}]
        set high [expr {min($right - $quarter, $span_high)}]
        if {$low > $high} continue
        set middle [expr {($low + $high) / 2 / $grid * $grid}]
        set chosen ""
        for {set step 0} {$middle - $step >= $low || $middle + $step <= $high} {incr step $grid} {
            foreach x [list [expr {$middle - $step}] [expr {$middle + $step}]] {
                if {$x >= $low && $x <= $high && ![llength [stack_blocking $obstacles $template_boxes $x $rail_y]]} {
                    set chosen $x
                    break
                }
            }
            if {$chosen ne ""} break
        }
        if {$chosen eq ""} {
            set in_way [stack_blocking $obstacles $template_boxes $middle $rail_y]
            puts "grid_em: no free room for a stack between x [um $left] and [um $right] um; in the way at [um $middle] um: [join $in_way {, }]"
            continue
        }
        lappend new_stacks $chosen
    }
    if {![llength $new_stacks]} {
        puts "grid_em: no stack added"
        return
    }

    # Metal5 strap between the full stacks on either side, over their pads
    set strap_west ""
    set strap_east ""
    foreach x $full_stacks {
        if {$x < [lindex $new_stacks 0]} {
            set strap_west $x
        }
        if {$x > [lindex $new_stacks end] && $strap_east eq ""} {
            set strap_east $x
        }
    }
    if {$strap_west eq "" || $strap_east eq ""} {
        error "grid_em: the new stacks do not lie between two full stacks"
    }
    set strap_low $strap_west
    set strap_high $strap_east
    foreach end [list $strap_west $strap_east] {
        foreach via [dict get $vias_at "$end $rail_y"] {
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] eq "Metal5"} {
                    set strap_low [expr {min($strap_low, $end + [$box xMin])}]
                    set strap_high [expr {max($strap_high, $end + [$box xMax])}]
                }
            }
        }
    }
    set strap_bottom [expr {$rail_y - $strap_width / 2}]
    set strap_top [expr {$rail_y + $strap_width / 2}]
    set in_way [lsort -unique [blocking $obstacles Metal5 $strap_low $strap_bottom $strap_high $strap_top]]
    if {[llength $in_way]} {
        error "grid_em: Metal5 wires in the way of the strap: [join $in_way {, }]"
    }

    # Shapes
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findLayer Metal5] $strap_low $strap_bottom $strap_high $strap_top STRIPE
    foreach x $new_stacks {
        foreach via $template_vias {
            odb::dbSBox_create $swire $via $x $rail_y STRIPE
        }
        foreach fill $template_fill {
            lassign $fill layer x0 y0 x1 y1
            odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $x0}] [expr {$rail_y + $y0}] \
                [expr {$x + $x1}] [expr {$rail_y + $y1}] DRCFILL
        }
    }
    puts "grid_em: stacks up to Metal5 at x [join [lmap x $new_stacks {um $x}] {, }] um"
    puts "grid_em: Metal5 strap [um $strap_width] um wide from x [um $strap_low] to [um $strap_high] um"
}

# The registers that face each other across the rail at the estimate
if {![info exists grid_em_net]} {
    set grid_em_net VSS
}
if {![info exists grid_em_registers]} {
    set grid_em_registers {u_gi_corr.b_add_q[14] u_gi_corr.b_add_q[15]}
}
grid_em::add_rail_stacks $grid_em_net $grid_em_registers
