# Clock trees as routed: cells and nets by level, clock gates, SRAM clock pins,
# wire by layer and insertion delay at each corner. Sourced by route.tcl.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}
set sink_nets {}
foreach pin [all_registers -clock_pins] {
    dict set sink_nets [[[sta::sta_to_db_pin $pin] getNet] getId] 1
}

# Centre-line length of a net's routed segments, by layer
proc wire_by_layer {net} {
    global layers dbu
    set lengths {}
    foreach layer $layers {
        dict set lengths $layer 0.0
    }
    if {[$net getWire] eq "NULL"} {
        return $lengths
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set length [expr {abs([$shape getDX] - [$shape getDY]) / double($dbu)}]
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
    return $lengths
}

# A cell of the tree drives a clock net. Clock gates have more than one input.
proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc is_gate {inst} {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            incr inputs
        }
    }
    return [expr {$inputs > 1}]
}

# Level of a net: the number of tree cells between it and the clock pin
proc walk {net level gate} {
    global sink_nets nets cells sinks srams gates
    lappend nets [list $level [wire_by_layer $net] [expr {[$net getNonDefaultRule] ne "NULL"}] \
        [dict exists $sink_nets [$net getId]]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set next [clock_output $inst]
        if {$next eq ""} {
            dict incr sinks $level
            if {[[$inst getMaster] isBlock]} {
                lappend srams [list [$inst getName] $level]
            }
            if {$gate ne ""} {
                lassign [$inst getLocation] x y
                dict with gates $gate {
                    incr count
                    set depth [expr {max($depth, $level - $gate_level)}]
                    set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
                        [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
                }
            }
            continue
        }
        set next_gate $gate
        if {[is_gate $inst]} {
            set kind gate
            set next_gate [$inst getName]
            dict set gates $next_gate [list gate_level [expr {$level + 1}] location [$inst getLocation] \
                count 0 depth 0 box {1e12 1e12 -1e12 -1e12}]
        } else {
            set kind [[$inst getMaster] getName]
        }
        dict incr cells [list [expr {$level + 1}] $kind]
        walk $next [expr {$level + 1}] $next_gate
    }
}

set fp [open $out_dir/route.clock.rpt w]
foreach clock {clk pclk} {
    set nets {}
    set cells {}
    set sinks {}
    set srams {}
    set gates {}
    walk [[$block findBTerm $clock] getNet] 0 ""
    puts $fp "clock $clock"

    # Cells by level and master
    foreach key [lsort -dictionary [dict keys $cells]] {
        puts $fp [format "  level %d %s %d" {*}$key [dict get $cells $key]]
    }

    # Nets by level: count, ruled, reaching sinks, mean and longest wire
    set levels {}
    foreach item $nets {
        lassign $item level lengths has_rule has_sinks
        set length [tcl::mathop::+ {*}[dict values $lengths]]
        if {![dict exists $levels $level]} {
            dict set levels $level {count 0 ruled 0 to_sinks 0 total 0.0 longest 0.0}
        }
        dict with levels $level {
            incr count
            incr ruled $has_rule
            incr to_sinks $has_sinks
            set total [expr {$total + $length}]
            set longest [expr {max($longest, $length)}]
        }
    }
    foreach level [lsort -integer [dict keys $levels]] {
        dict with levels $level {
            puts $fp [format "  nets of level %d: %d, %d with the rule, %d reaching sinks, mean %.0f um, longest %.0f um" \
                $level $count $ruled $to_sinks [expr {$total / $count}] $longest]
        }
    }

    # Sinks by level, SRAM clock pins and clock gates
    foreach level [lsort -integer [dict keys $sinks]] {
        puts $fp [format "  sinks at level %d: %d" $level [dict get $sinks $level]]
    }
    foreach item $srams {
        puts $fp [format "  SRAM %s at level %d" {*}$item]
    }
    dict for {gate entry} $gates {
        dict with entry {
            puts $fp [format "  gate %s at level %d, (%.0f, %.0f) um: %d sinks, %d levels below, in (%.0f %.0f) to (%.0f %.0f) um" \
                $gate $gate_level {*}[lmap value $location {expr {$value / double($dbu)}}] $count $depth \
                {*}[lmap value $box {expr {$value / double($dbu)}}]]
        }
    }

    # Wire by layer: nets above the leaves, and nets that reach sinks
    foreach group {0 1} name {upper sinks} {
        set sums {}
        foreach layer $layers {
            dict set sums $layer 0.0
        }
        foreach item $nets {
            if {[lindex $item 3] != $group} continue
            dict for {layer length} [lindex $item 1] {
                dict set sums $layer [expr {[dict get $sums $layer] + $length}]
            }
        }
        puts $fp "  wire $name um: [join [lmap {layer sum} $sums {format %s=%.0f $layer $sum}]]"
    }
}
close $fp

# Insertion delay at each corner
foreach corner [dict keys $corner_libs] {
    report_clock_latency -corner $corner -digits 3 >> $out_dir/route.clock.rpt
}
