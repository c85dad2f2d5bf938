# Scan chains stitched by location after the first global placement.
# Chains 0 to 6 hold the clk registers in seven upright strips of the core, each
# running up the left half of its strip and down the right half. Chain 7 holds
# the pclk registers, so that no chain changes clock and no lockup latch is needed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_cells [lsort -unique [dict values $scan_masters]]

# The output that drives a net, or the port that feeds it
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {none {}}
}

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        lassign [driver_of $net] kind found
        if {$kind eq "port"} {
            return [list $found $inverted]
        }
        if {$kind ne "pin"} {
            return {}
        }
        set inst [$found getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $cell]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf* $cell]} {
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_inv* $cell]} {
            set iterm [$inst findITerm A]
            set inverted [expr {!$inverted}]
        } else {
            return {}
        }
    }
    return {}
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers by clock, and the first stages of synchronizers, which must not end
# a chain: their data comes from another clock or is the constant of a reset
# synchronizer
set by_clock [dict create clk {} pclk {}]
set first_stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        error "scan: no clock port found for [$inst getName]"
    }
    lassign $source port inverted
    if {$inverted || ![dict exists $by_clock $port]} {
        error "scan: [$inst getName] is clocked by [expr {$inverted ? "inverted " : ""}]$port"
    }
    dict lappend by_clock $port $inst
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} continue
    lassign [driver_of $data] kind found
    while {$kind eq "pin" && [regexp {^sg13g2_(buf|inv)_} [[[$found getInst] getMaster] getName]]} {
        lassign [driver_of [[[$found getInst] findITerm A] getNet]] kind found
    }
    if {$kind ne "pin"} continue
    set driver [$found getInst]
    set driver_cell [[$driver getMaster] getName]
    if {$driver_cell eq "sg13g2_tiehi"} {
        lappend first_stages [$inst getName]
    } elseif {$driver_cell in $scan_cells} {
        set other [clock_source [$driver findITerm CLK]]
        if {[lindex $other 0] ne $port} {
            lappend first_stages [$inst getName]
        }
    }
}

# Order of a group: up the left half in bands of three rows, snaking across,
# then down the right half
proc snake {insts upward band} {
    set keyed {}
    foreach inst $insts {
        lassign [center_of $inst] x y
        set row [expr {int(floor($y / $band))}]
        set across [expr {($row % 2) == ($upward ? 0 : 1) ? $x : -$x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $across $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}
proc u_order {insts band} {
    set xs [lsort -integer [lmap inst $insts {lindex [center_of $inst] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set left {}
    set right {}
    foreach inst $insts {
        if {[lindex [center_of $inst] 0] < $middle} {
            lappend left $inst
        } else {
            lappend right $inst
        }
    }
    return [concat [snake $left 1 $band] [snake $right 0 $band]]
}

set band [expr {3 * 3.78 * $dbu}]
set chains {}
set core_flops [lsort -command {apply {{a b} {expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]}}}} [dict get $by_clock clk]]
set core_chains [expr {$scan_chains - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set chains $chain [u_order [lrange $core_flops $first $last] $band]
}
dict set chains $bus_chain [u_order [dict get $by_clock pclk] $band]

# A chain that would end on a first stage, or on a register of the late clock
# (late_ends), ends on its last ordinary register instead. A late register
# there would launch scan_out later than the port's budget counts from.
if {![info exists late_ends]} {
    error "scan: late_ends is not set"
}
dict for {chain members} $chains {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $members $index] getName]
        if {$name ni $first_stages && $name ni $late_ends} break
    }
    if {$index < 0} {
        error "scan: chain $chain holds only synchronizer first stages and late registers"
    }
    set tail [lindex $members $index]
    dict set chains $chain [concat [lreplace $members $index $index] [list $tail]]
}

# Stitching: scan_in[k], then each register's Q into the next one's SCD, the
# last Q out on scan_out[k], whose tie cell from synthesis goes
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
set report [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $report "chain clock length first last"
dict for {chain members} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
        $out_term disconnect
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $out_term connect $previous
    set clock [expr {$chain == $bus_chain ? "pclk" : "clk"}]
    puts $report "$chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
puts "scan: [dict size $chains] chains stitched, [llength $first_stages] synchronizer first stages and [llength $late_ends] late registers kept off the chain ends"
