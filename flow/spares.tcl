# Spare cells for metal-only ECOs, in groups spread over each unit's region.
# Called from place.tcl after the scan chains are stitched and the design is
# placed again, so no spare flop can join a chain.

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# One group: the kind of each cell, its master and how many
set spare_group {
    inv sg13g2_inv_1 2
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    a21oi sg13g2_a21oi_1 1
    a22oi sg13g2_a22oi_1 1
    mux2 sg13g2_mux2_1 1
    flop sg13g2_dfrbpq_1 1
}
set tie_master [$db findMaster sg13g2_tielo]
# The library's fanout limit of 8 holds for tie outputs too, so a group gets
# as many tie cells as its inputs need.
set tie_fanout 8
set spare_share 0.01

# Registers of each unit, by the u_<unit>. prefix that synthesis keeps
set unit_registers [dict create]
set register_count 0
foreach cell [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {![regexp {^u_([A-Za-z0-9_]+)\.} [$inst getName] -> unit]} continue
    set box [$inst getBBox]
    dict lappend unit_registers $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    incr register_count
}

# Number of groups: a share of the instances, tie cells included, dealt out to
# the units by their register counts, largest remainder first
proc spare_input {object} {
    expr {[$object getSigType] ni {POWER GROUND CLOCK} && [$object getIoType] eq "INPUT"}
}
set group_cells 0
set group_inputs 0
foreach {kind master_name count} $spare_group {
    set inputs [llength [lmap mterm [[$db findMaster $master_name] getMTerms] {
        if {![spare_input $mterm]} continue
        set mterm
    }]]
    incr group_cells $count
    incr group_inputs [expr {$count * $inputs}]
}
set group_ties [expr {($group_inputs + $tie_fanout - 1) / $tie_fanout}]
set group_total [expr {max(1, round($spare_share * [llength [$block getInsts]] / ($group_cells + $group_ties)))}]
set unit_groups [dict create]
set remainders {}
set dealt 0
dict for {unit points} $unit_registers {
    set exact [expr {double($group_total) * [llength $points] / $register_count}]
    dict set unit_groups $unit [expr {int($exact)}]
    incr dealt [expr {int($exact)}]
    lappend remainders [list $unit [expr {$exact - int($exact)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$group_total - $dealt - 1}]] {
    dict incr unit_groups [lindex $item 0]
}

# Splits a unit's registers into parts of about equal count, cutting across
# the longer side each time, so the groups cover the unit's whole region
proc split_points {points parts} {
    if {$parts <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first_parts [expr {$parts / 2}]
    set cut [expr {round(double([llength $sorted]) * $first_parts / $parts)}]
    return [concat \
        [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
        [split_points [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# The register nearest the mean of a part, which lies in a placeable spot
# and gives the group its clock
proc anchor_of {points} {
    set count [llength $points]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]
    set best {}
    set best_distance Inf
    foreach point $points {
        lassign $point x y inst
        set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Groups: two rows of cells at the anchor, legalized later by the detailed
# placement. Every data input goes to a tie cell of the group and every output
# stays open. The spare flop's clock pin joins the anchor's clock net, because
# a flop without a clock fails the unclocked register check. Cells, ties and
# tie nets are kept from repair, all but the flop, which the tree builder must
# still take as a sink; the clock tree stage keeps it once the tree is built.
set core [$block getCoreArea]
set spare_count 0
set tie_count 0
dict for {unit groups} $unit_groups {
    if {$groups == 0} continue
    set index 0
    foreach part [split_points [dict get $unit_registers $unit] $groups] {
        lassign [anchor_of $part] anchor_x anchor_y anchor
        set clock_net NULL
        foreach iterm [$anchor getITerms] {
            if {[$iterm getSigType] eq "CLOCK"} {
                set clock_net [$iterm getNet]
            }
        }
        if {$clock_net eq "NULL"} {
            error "spares: no clock net at [$anchor getName]"
        }
        set prefix spare_${unit}_$index
        set cells {}
        foreach {kind master_name count} $spare_group {
            set master [$db findMaster $master_name]
            for {set number 0} {$number < $count} {incr number} {
                lappend cells [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
            }
        }
        set inputs {}
        set clocked {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {[spare_input $iterm]} {
                    lappend inputs $iterm
                } elseif {[$iterm getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                    lappend clocked $inst
                }
            }
        }
        for {set number 0} {$number < $group_ties} {incr number} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$number]
            set net [odb::dbNet_create $block ${prefix}_low_$number]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs [expr {$number * $tie_fanout}] [expr {($number + 1) * $tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend cells $tie
            incr tie_count
        }

        set row_width [expr {[tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]] / 2}]
        set x [expr {max([$core xMin], min($anchor_x - $row_width / 2, [$core xMax] - $row_width))}]
        set y [expr {max([$core yMin], min($anchor_y, [$core yMax] - 2 * $row_height))}]
        set left $x
        foreach inst $cells {
            if {$x - $left > $row_width} {
                set x $left
                incr y $row_height
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$inst ni $clocked} {
                $inst setDoNotTouch 1
            }
            incr x [[$inst getMaster] getWidth]
        }
        incr spare_count [expr {[llength $cells] - $group_ties}]
        incr index
    }
}
global_connect
puts "spares: $spare_count cells and $tie_count tie cells in [tcl::mathop::+ {*}[dict values $unit_groups]] groups"
