# Routes the block's abstract as a chip would use it and checks every net

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "chip_route: FAIL $message"
    exit 1
}

# Inputs
foreach name {CHIP_ROUTE_LEF CHIP_ROUTE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set block_lef $::env(CHIP_ROUTE_LEF)
set out_dir $::env(CHIP_ROUTE_OUT)
file mkdir $out_dir
set margin 150.0
if {[info exists ::env(CHIP_ROUTE_MARGIN)]} {
    set margin $::env(CHIP_ROUTE_MARGIN)
}
foreach file [list $tech_lef $block_lef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
set fp [open $block_lef]
set macros [regexp -all -inline -line {^MACRO\s+(\S+)} [read $fp]]
close $fp
if {[llength $macros] != 2} {
    fail "$block_lef holds [expr {[llength $macros] / 2}] macros, expected one"
}
set macro_name [lindex $macros 1]

read_lef $tech_lef
read_lef $block_lef
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $macro_name]
if {$master eq "NULL"} {
    fail "macro $macro_name of $block_lef was not read"
}
set dbu [$tech getDbUnitsPerMicron]

# Die and macro origin on the routing grid
# The block's own tracks start at its origin, with the vertical layers' pitch
# in x and the horizontal layers' pitch in y. The origin is placed a whole
# number of pitches from the die corner, so the pins stay on the top's tracks.
set track_x [[$tech findLayer Metal2] getPitch]
set track_y [[$tech findLayer Metal3] getPitch]
set origin_x [expr {int(ceil($margin * $dbu / $track_x)) * $track_x}]
set origin_y [expr {int(ceil($margin * $dbu / $track_y)) * $track_y}]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set die_width [expr {2 * $origin_x + $macro_width}]
set die_height [expr {2 * $origin_y + $macro_height}]

# Top pins: one per macro signal pin, on the die edge that the macro pin
# faces, at the same place along it and on the same layer
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $shapes] != 1} {
        fail "pin $name has [llength $shapes] shapes, expected one"
    }
    lassign [lindex $shapes 0] layer xlo ylo xhi yhi
    set distance [dict create west $xlo east [expr {$macro_width - $xhi}] \
        south $ylo north [expr {$macro_height - $yhi}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $distance] 0]
    set depth [expr {$edge in {west east} ? $xhi - $xlo : $yhi - $ylo}]
    switch $edge {
        west {set top [list 0 [expr {$origin_y + $ylo}] $depth [expr {$origin_y + $yhi}]]}
        east {set top [list [expr {$die_width - $depth}] [expr {$origin_y + $ylo}] $die_width [expr {$origin_y + $yhi}]]}
        south {set top [list [expr {$origin_x + $xlo}] 0 [expr {$origin_x + $xhi}] $depth]}
        north {set top [list [expr {$origin_x + $xlo}] [expr {$die_height - $depth}] [expr {$origin_x + $xhi}] $die_height]}
    }
    dict set pins $name [dict create direction [$mterm getIoType] layer $layer edge $edge top $top]
}
if {[dict size $pins] == 0} {
    fail "$macro_name has no signal pins"
}

# Test top as DEF
set top_def $out_dir/top.def
set fp [open $top_def w]
puts $fp "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN chip_route_top ;"
puts $fp "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $fp "COMPONENTS 1 ;\n    - u_block $macro_name + FIXED ( $origin_x $origin_y ) N ;\nEND COMPONENTS"
puts $fp "PINS [dict size $pins] ;"
dict for {name pin} $pins {
    lassign [dict get $pin top] xlo ylo xhi yhi
    puts $fp "    - $name + NET $name + DIRECTION [dict get $pin direction] + USE SIGNAL"
    puts $fp "        + LAYER [dict get $pin layer] ( 0 0 ) ( [expr {$xhi - $xlo}] [expr {$yhi - $ylo}] ) + FIXED ( $xlo $ylo ) N ;"
}
puts $fp "END PINS\nNETS [dict size $pins] ;"
dict for {name pin} $pins {
    puts $fp "    - $name ( PIN $name ) ( u_block $name ) + USE SIGNAL ;"
}
puts $fp "END NETS\nEND DESIGN"
close $fp

set route_def $out_dir/route.def
set drc_report $out_dir/drc.rpt
set congestion_report $out_dir/congestion.rpt

# A fault run checks a routed DEF that was changed after routing
set check_only [expr {[info exists ::env(CHIP_ROUTE_CHECK_ONLY)] && $::env(CHIP_ROUTE_CHECK_ONLY)}]
if {$check_only} {
    foreach file [list $route_def $drc_report] {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    read_def $route_def
} else {
    read_def $top_def
}
set block [ord::get_db_block]

set edge_count {}
dict for {name pin} $pins {
    dict incr edge_count [dict get $pin edge]
}
puts [format "chip_route: macro %s %.2f x %.2f um at (%.2f, %.2f) in a die of %.2f x %.2f um, pins %s" \
    $macro_name [expr {double($macro_width) / $dbu}] [expr {double($macro_height) / $dbu}] \
    [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}] \
    [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] $edge_count]

# Routing on Metal1 to Metal5, the layers a chip has for signals under the
# block's supply pins, on the flow's grid. Global routing goes on past
# overflow, so that a pin that cannot be reached shows up in the detailed
# route and its checks, with the net's name.
if {!$check_only} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch [expr {double($track_x) / $dbu}] \
            -y_offset 0 -y_pitch [expr {double($track_y) / $dbu}]
    }
    set_routing_layers -signal Metal1-Metal5
    file delete -force $drc_report $congestion_report
    if {[catch {global_route -allow_congestion -congestion_report_file $congestion_report} message]} {
        fail "global routing stopped: $message"
    }
    if {[catch {detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5} message]} {
        fail "detailed routing stopped: $message"
    }
    write_def $route_def
}

# Router reports
# An entry names its nets as net:NAME among its sources
proc read_report {file} {
    set fp [open $file]
    set text [read $fp]
    close $fp
    set entries {}
    foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        set type [string trim [lindex [split $entry \n] 0]]
        set nets [regexp -all -inline {net:\S+} $entry]
        if {$type eq "" || ![regexp {bbox = ([^\n]*)} $entry -> place]} {
            fail "cannot read the entry '[string trim $entry]' of $file"
        }
        lappend entries [list $type [string map {net: {}} $nets] $place]
    }
    if {[llength $entries] == 0 && [string trim $text] ne ""} {
        fail "cannot read $file"
    }
    return $entries
}

if {![file exists $drc_report]} {
    fail "the router wrote no report $drc_report"
}
set failing {}
set violations [read_report $drc_report]
foreach violation $violations {
    lassign $violation type nets place
    puts "chip_route: violation $type, nets [join $nets {, }], at $place"
    foreach net $nets {
        dict lappend failing $net violation
    }
    if {[llength $nets] == 0} {
        dict lappend failing (no_net) violation
    }
}
set overflow 0
if {[file exists $congestion_report]} {
    set overflow [llength [read_report $congestion_report]]
}

# Connectivity from the routed wires
# Every wire segment, via and patch of a net becomes a piece, with one box for
# each of its layers. Two pieces join when boxes of theirs on one layer overlap
# or share an edge, and the net is connected when the top pin and the macro
# pin end up in one group.
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

proc segment_box {layer from to} {
    if {[lindex $from 0] > [lindex $to 0] || [lindex $from 1] > [lindex $to 1]} {
        lassign [list $to $from] from to
    }
    lassign $from x1 y1 ext1
    lassign $to x2 y2 ext2
    set half [expr {[$layer getWidth] / 2}]
    if {$y1 == $y2} {
        return [list [$layer getName] [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]
    }
    return [list [$layer getName] [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]
}

proc wire_pieces {wire} {
    set pieces {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        switch $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set last {}
            } \
            $::odb::dbWireDecoder_JUNCTION {
                set last [lrange $points([$decoder getJunctionValue]) 0 1]
                lappend last $half
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $::odb::dbWireDecoder_POINT} {
                    set point [concat [$decoder getPoint] $half]
                } else {
                    set point [$decoder getPoint_ext]
                }
                if {$last ne {} && [lrange $last 0 1] ne [lrange $point 0 1]} {
                    lappend pieces [list [segment_box $layer $last $point]]
                }
                set points([$decoder getJunctionId]) $point
                set last $point
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lassign $last x y
                lappend pieces [via_boxes [$decoder getTechVia] $x $y]
                set points([$decoder getJunctionId]) $last
            } \
            $::odb::dbWireDecoder_VIA {
                lassign $last x y
                lappend pieces [via_boxes [$decoder getVia] $x $y]
                set points([$decoder getJunctionId]) $last
            } \
            $::odb::dbWireDecoder_RECT {
                # Some builds cannot hand a patch's offsets to Tcl. A patch
                # left out can only turn a connection into an open, never
                # the other way round.
                if {[catch {$decoder getRect} offsets]} {
                    incr ::unread_patches
                    continue
                }
                lassign $last x y
                lassign $offsets dx1 dy1 dx2 dy2
                lappend pieces [list [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
            } \
            $::odb::dbWireDecoder_ITERM - \
            $::odb::dbWireDecoder_BTERM - \
            $::odb::dbWireDecoder_RULE {
            } \
            default {
                fail "wire of [[$wire getNet] getName] holds an entry of kind $opcode that the check cannot read"
            }
    }
    return $pieces
}

# Two boxes join when they are on one layer and share more than a corner
proc joined {piece_a piece_b} {
    foreach a $piece_a {
        lassign $a layer_a xlo_a ylo_a xhi_a yhi_a
        foreach b $piece_b {
            lassign $b layer_b xlo_b ylo_b xhi_b yhi_b
            if {$layer_a ne $layer_b} {
                continue
            }
            set width [expr {min($xhi_a, $xhi_b) - max($xlo_a, $xlo_b)}]
            set height [expr {min($yhi_a, $yhi_b) - max($ylo_a, $ylo_b)}]
            if {$width >= 0 && $height >= 0 && $width + $height > 0} {
                return 1
            }
        }
    }
    return 0
}

proc group_of {index} {
    upvar parent parent
    while {$parent($index) != $index} {
        set index $parent($index)
    }
    return $index
}

set inst [$block findInst u_block]
lassign [$inst getLocation] inst_x inst_y
if {[$inst getOrient] ne "R0"} {
    fail "u_block is placed [$inst getOrient], not R0"
}
set opens 0
set connected 0
set unread_patches 0
dict for {name pin} $pins {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    set iterm [$inst findITerm $name]
    if {$net eq "NULL" || $bterm eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
        fail "net $name is not built from top pin to macro pin"
    }

    # Terminals first, then the wire
    set pieces {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pieces [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    set top_count [llength $pieces]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pieces [list [list [[$box getTechLayer] getName] [expr {$inst_x + [$box xMin]}] [expr {$inst_y + [$box yMin]}] \
                [expr {$inst_x + [$box xMax]}] [expr {$inst_y + [$box yMax]}]]]
        }
    }
    set terminal_count [llength $pieces]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lappend pieces {*}[wire_pieces $wire]
    }

    array unset parent
    for {set i 0} {$i < [llength $pieces]} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < [llength $pieces]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $pieces]} {incr j} {
            if {[joined [lindex $pieces $i] [lindex $pieces $j]]} {
                set parent([group_of $i]) [group_of $j]
            }
        }
    }
    set top_groups {}
    for {set i 0} {$i < $top_count} {incr i} {
        lappend top_groups [group_of $i]
    }
    set reached 0
    for {set i $top_count} {$i < $terminal_count} {incr i} {
        if {[group_of $i] in $top_groups} {
            set reached 1
        }
    }
    if {$wire eq "NULL"} {
        puts "chip_route: open $name, no wire"
    } elseif {!$reached} {
        puts "chip_route: open $name, its wire does not join top pin and macro pin"
    }
    if {$wire eq "NULL" || !$reached} {
        incr opens
        dict lappend failing $name open
    } else {
        incr connected
    }
}

# Result
if {$unread_patches > 0} {
    puts "chip_route: $unread_patches patches of the routed wires could not be read and count as absent"
}
set net_count [dict size $pins]
set summary "nets $net_count, connected $connected, opens $opens, violations [llength $violations], global route overflows $overflow"
if {$opens == 0 && [llength $violations] == 0 && $connected == $net_count} {
    puts "chip_route: PASS $summary"
    exit 0
}
puts "chip_route: failing nets: [join [lsort [dict keys $failing]] { }]"
puts "chip_route: FAIL $summary"
exit 1
