# Power grid: Metal1 rails fed from TopMetal1 straps, which run upright and carry
# the block's supply pins, with Metal5 straps across. Metal1 and Metal5 both run
# across, so the rails reach TopMetal1 through stacked vias. TopMetal2 stays free
# for the chip, whose straps cross the TopMetal1 straps.
# The widths and pitches are derived in the block specification, section Power
# grid under Floorplan.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set rail_width 0.44
# Metal5 straps sit midway between two rails, so that the rails' via stacks up
# to TopMetal1 pass beside them: pitch and offset are whole rows plus half a
# row.
set row_height 3.78
set metal5_pitch [expr {14 * $row_height}]
set metal5_offset [expr {3.5 * $row_height - $metal5_width / 2}]
# TopMetal1 straps: at the vectorless estimate a single flop draws up to
# 0.7 mA, more than the 0.44 mA that a rail may carry, so the straps of one
# net stand 9 um apart and the rails of the other net get stacks under them
# too (below). Each stack holds two cuts a layer: a short stack blocks fewer
# Metal2 and Metal4 tracks. At 2.1 um a strap takes two TopVia1 cuts. The
# pattern is symmetric about the core's middle.
set top1_width 2.1
set top1_target_pitch 9.0
set top1_offset 4.5
set core_box [[ord::get_db_block] getCoreArea]
set core_width [expr {([$core_box xMax] - [$core_box xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set top1_count [expr {round(($core_width - 2 * $top1_offset - $top1_width) / $top1_target_pitch)}]
set top1_pitch [expr {floor(($core_width - 2 * $top1_offset - $top1_width) / $top1_count * 100) / 100.0}]
puts [format "pdn: TopMetal1 straps %.1f um wide at a pitch of %.3f um, offset %.1f um" $top1_width $top1_pitch $top1_offset]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
    -spacing [expr {$top1_pitch / 2 - $top1_width}] -offset $top1_offset -starts_with POWER -extend_to_boundary
set rail_cuts 2
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_cuts
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: every one lies flat (R0 or MX), so its Metal4 supply pins run
# upright and Metal5 straps cross them. The periphery pins (VDD!) cover only
# the 39 um next to the signal pins, hence the tight pitch.
set macro_width 2.0
set macro_pitch 12.0
define_pdn_grid -name sram_rows -voltage_domains CORE -macro -cells [list $corr_master $history_master] -orient {R0 MX} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_rows -layer Metal5 -width $macro_width -pitch $macro_pitch \
    -spacing [expr {$macro_pitch / 2 - $macro_width}] -offset 2.0
add_pdn_connect -grid sram_rows -layers {Metal4 Metal5}
add_pdn_connect -grid sram_rows -layers {Metal5 TopMetal1}

pdngen -skip_trim

# Rail stacks under the other net's straps
# Each TopMetal1 strap crosses the rails of the other net as well. There a
# stack from the rail up to Metal5 stops under the strap, and a Metal5 bridge
# over the rail carries its current to the net's own stack half a strap pitch
# away. Every rail then meets a stack of its net every 4.5 um instead of 9 um.
# The new stacks stand in the columns under the straps, where Metal2 and
# Metal4 wires already meet the full stacks, and the bridges take the Metal5
# tracks over a rail for half its length. Rails in keep-outs carry no cell
# and get no bridge.
proc via_of {shape} {
    set via [$shape getBlockVia]
    if {$via eq "NULL" || $via eq ""} {
        set via [$shape getTechVia]
    }
    return $via
}

proc add_bridged_stacks {net_name other_name bridge_width reach} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set net [$block findNet $net_name]
    set other [$block findNet $other_name]

    # Rails, and the net's vias and fill by point
    set rails {}
    set vias_at {}
    set fill_at {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                dict lappend vias_at [$shape getViaXY] [via_of $shape]
                continue
            }
            set type [$shape getWireShapeType]
            set layer [[$shape getTechLayer] getName]
            if {$type eq "FOLLOWPIN" && $layer eq "Metal1"} {
                lappend rails $shape
            } elseif {$type eq "DRCFILL"} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                dict lappend fill_at "$x $y" [list $layer [expr {[$shape xMin] - $x}] [expr {[$shape yMin] - $y}] \
                    [expr {[$shape xMax] - $x}] [expr {[$shape yMax] - $y}]]
            }
        }
    }

    # Full stacks by rail: a via from Metal1 and one up to TopMetal1
    set full_stacks {}
    dict for {point vias} $vias_at {
        set bottoms [lmap via $vias {[$via getBottomLayer] getName}]
        if {"Metal1" in $bottoms && "Metal5" in $bottoms} {
            lassign $point x y
            dict lappend full_stacks $y $x
        }
    }
    if {![dict size $full_stacks]} {
        error "pdn: $net_name has no stack from its rails to TopMetal1"
    }

    # Template of a half stack: a full stack's vias up to Metal5 and its fill,
    # as offsets from its point; also the Metal5 pads that the bridge covers
    set y [lindex [dict keys $full_stacks] 0]
    set template_point "[lindex [dict get $full_stacks $y] 0] $y"
    set template_vias {}
    set half_pad {}
    set full_pad {}
    foreach via [dict get $vias_at $template_point] {
        set bottom [[$via getBottomLayer] getName]
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] ne "Metal5"} continue
            set pad [list [$box xMin] [$box xMax]]
            if {$bottom eq "Metal4"} {
                set half_pad $pad
            } elseif {$bottom eq "Metal5"} {
                set full_pad $pad
            }
        }
        if {$bottom ne "Metal5"} {
            lappend template_vias $via
        }
    }
    if {[llength $template_vias] != 4 || $half_pad eq "" || $full_pad eq ""} {
        error "pdn: the $net_name stack at $template_point is not Via1 to TopVia1"
    }
    set template_fill {}
    if {[dict exists $fill_at $template_point]} {
        set template_fill [dict get $fill_at $template_point]
    }
    set rail_pad {}
    foreach via $template_vias {
        if {[[$via getBottomLayer] getName] ne "Metal1"} continue
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "Metal1"} {
                set rail_pad [list [$box xMin] [$box xMax]]
            }
        }
    }

    # The other net's TopMetal1 straps
    set straps {}
    foreach swire [$other getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
            if {[$shape getDY] <= [$shape getDX]} continue
            lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
        }
    }

    set keep_outs {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] == 0} {
            lappend keep_outs [$blockage getBBox]
        }
    }
    set metal5 [$tech findLayer Metal5]
    set half_width [expr {$bridge_width / 2}]
    set swire [odb::dbSWire_create $net ROUTED]
    set added 0
    foreach rail $rails {
        set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
        if {![dict exists $full_stacks $y]} continue
        set own [lsort -integer [dict get $full_stacks $y]]
        foreach strap $straps {
            lassign $strap x bottom top
            if {$y < $bottom || $y > $top} continue
            if {$x + [lindex $rail_pad 0] < [$rail xMin] || $x + [lindex $rail_pad 1] > [$rail xMax]} continue
            set kept_out 0
            foreach box $keep_outs {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set kept_out 1
                }
            }
            if {$kept_out} continue

            # The nearer full stack on the same rail, east on a tie
            set west [lsearch -integer -sorted -bisect $own $x]
            set target ""
            foreach stack [lrange $own $west [expr {$west + 1}]] {
                if {$stack < [$rail xMin] || $stack > [$rail xMax] || abs($stack - $x) > $reach} continue
                if {$target eq "" || abs($stack - $x) <= abs($target - $x)} {
                    set target $stack
                }
            }
            if {$target eq ""} continue

            foreach via $template_vias {
                odb::dbSBox_create $swire $via $x $y STRIPE
            }
            foreach fill $template_fill {
                lassign $fill layer x0 y0 x1 y1
                odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
                    [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
            }
            set low [expr {min($x + [lindex $half_pad 0], $target + [lindex $full_pad 0])}]
            set high [expr {max($x + [lindex $half_pad 1], $target + [lindex $full_pad 1])}]
            odb::dbSBox_create $swire $metal5 $low [expr {$y - $half_width}] $high [expr {$y + $half_width}] STRIPE
            incr added
        }
    }
    puts "pdn: $net_name rails get $added stacks up to Metal5 under $other_name straps"
}

# A bridge reaches the own stack half a pitch away, or none where the rail
# ends before it
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bridge_width [expr {round($metal5_width * $dbu)}]
set bridge_reach [expr {round($top1_pitch / 2 * $dbu) + 1}]
add_bridged_stacks VDD VSS $bridge_width $bridge_reach
add_bridged_stacks VSS VDD $bridge_width $bridge_reach

# Every supply pin, the SRAMs' bands too, must hang on one grid
check_power_grid -net VDD
check_power_grid -net VSS
