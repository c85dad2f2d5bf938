# Registers that take an SRAM's read data go in rows just outside the keep-out
# in front of its pins, since the read access leaves little of the period for
# wire. They stay put through the second global placement. Called from
# place.tcl after the first global placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

# The registers whose data pin an output net reaches, through buffers and
# the inverter pairs that timing-driven placement may have put in between
proc captured_by {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_buf_} $cell]} {
            lappend found {*}[captured_by [[$inst findITerm X] getNet]]
        } elseif {[regexp {^sg13g2_inv_} $cell]} {
            lappend found {*}[captured_by [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set pinned {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set orient [$macro getOrient]
    set gap [expr {round(($pin_side_keepout + 1.0) * $dbu)}]
    # Rows (or columns of sites) that the registers fill, nearest the pins first
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set along [expr {$orient in {R0 MX} ? ([$pin_box xMin] + [$pin_box xMax]) / 2 : ([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach flop [captured_by [$iterm getNet]] {
            lappend flops [list $along $flop]
        }
    }
    set count 0
    set lanes 4
    set cursor [lrepeat $lanes -1000000000]
    foreach item [lsort -integer -index 0 $flops] {
        lassign $item along flop
        set width [[$flop getMaster] getWidth]
        set height [[$flop getMaster] getHeight]
        # Lane with room nearest the pin
        for {set lane 0} {$lane < $lanes} {incr lane} {
            if {[lindex $cursor $lane] <= $along - $width / 2} break
        }
        if {$lane == $lanes} {
            set lane [lsearch -exact $cursor [tcl::mathfunc::min {*}$cursor]]
        }
        set start [expr {max($along - $width / 2, [lindex $cursor $lane])}]
        switch $orient {
            R0 {
                set y [expr {[$box yMin] - $gap - ($lane + 1) * $row_height}]
                set x $start
            }
            MX {
                set y [expr {[$box yMax] + $gap + $lane * $row_height}]
                set x $start
            }
            R90 {
                set x [expr {[$box xMax] + $gap + $lane * $width}]
                set y $start
            }
            R270 {
                set x [expr {[$box xMin] - $gap - ($lane + 1) * $width}]
                set y $start
            }
        }
        # Snap onto the rows and sites of the core
        set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        if {$orient eq "R0"} {
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        } else {
            set y [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
        }
        set row [expr {($y - [$core yMin]) / $row_height}]
        $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        if {$orient in {R0 MX}} {
            lset cursor $lane [expr {$x + $width}]
        } else {
            lset cursor $lane [expr {$y + $height}]
        }
        lappend pinned $flop
        incr count
    }
    puts "place: $count registers pinned at the read pins of [$macro getName]"
}
