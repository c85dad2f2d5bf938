# Holds a placed layout and the flow's settings to the floorplan and scan plan.
# openroad -no_init -exit flow/check_floorplan.tcl, with CHECK_DEF (the layout)
# and CHECK_SIZES (floorplan_size.txt of the floorplan stage). Exits 1 on a miss.

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "ok   $text"
}
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc box_of {object} {
    set box [$object getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_lx core_ly core_ux core_uy
set die [$block getDieArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_lx die_ly die_ux die_uy

# Settings
if {abs($start_utilization - 0.46) > 1e-6} {
    fail "start utilization is $start_utilization, not 0.46"
}
if {$aspect_limits ne {1.39 1.40} || $die_area_limit != 2670375.0 || $utilization_limits ne {0.460 0.483}} {
    fail "outline limits {$aspect_limits} $die_area_limit {$utilization_limits} are not the targets"
}
if {![regexp {^Metal([1-5])-Metal([1-5])$} $signal_layers]} {
    fail "signal layers $signal_layers leave Metal1 to Metal5"
} else {
    pass "signal layers $signal_layers"
}

# Outline: the die's aspect and area, the frozen core and this netlist's
# start in it
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
set aspect [expr {$die_width / $die_height}]
lassign $aspect_limits least_aspect most_aspect
if {$aspect < $least_aspect || $aspect > $most_aspect} {
    fail [format "die %.2f x %.2f um has the aspect %.4f, outside %s (width over height)" \
        $die_width $die_height $aspect $aspect_limits]
} else {
    pass [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height $aspect]
}
if {$die_width * $die_height > $die_area_limit} {
    fail [format "die area %.0f um2 is over %.0f um2" [expr {$die_width * $die_height}] $die_area_limit]
} else {
    pass [format "die area %.0f um2 (at most %.0f)" [expr {$die_width * $die_height}] $die_area_limit]
}

source [file join [file dirname [info script]] outline.tcl]
lassign $frozen_netlist frozen_cell_area frozen_macro_area
lassign [derived_core $frozen_cell_area $frozen_macro_area] frozen_width frozen_height margin_x margin_y
if {$frozen_width != [lindex $frozen_core 0] || $frozen_height != [lindex $frozen_core 1]} {
    fail "frozen core $frozen_core is not the $frozen_width x $frozen_height that its netlist gives at a 46% start"
} else {
    pass "frozen core $frozen_core is the one its netlist gives at a 46% start"
}
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
if {abs($core_width - [lindex $frozen_core 0]) > 0.005 || abs($core_height - [lindex $frozen_core 1]) > 0.005
    || abs($core_lx - $die_lx - $margin_x) > 0.005 || abs($core_ly - $die_ly - $margin_y) > 0.005
    || abs($die_ux - $core_ux - $margin_x) > 0.005 || abs($die_uy - $core_uy - $margin_y) > 0.005} {
    fail [format "core %.2f x %.2f um at (%.2f %.2f) in the die is not the frozen %s with margins %.2f, %.2f" \
        $core_width $core_height $core_lx $core_ly $frozen_core $margin_x $margin_y]
} else {
    pass [format "core is the frozen %.2f x %.2f um" $core_width $core_height]
}

set sizes [dict create]
set handle [open $::env(CHECK_SIZES)]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
        dict set sizes {*}$line
    }
}
close $handle
set start [expr {([dict get $sizes cell_area_um2] + [dict get $sizes macro_area_um2]) / ($core_width * $core_height)}]
set shown [format %.1f [expr {100.0 * $start}]]
lassign $utilization_limits least_start most_start
if {$shown < 100.0 * $least_start - 1e-6 || $shown > 100.0 * $most_start + 1e-6} {
    fail [format "this netlist starts at %.2f%% in the frozen core, outside %.1f%% to %.1f%%" \
        [expr {100.0 * $start}] [expr {100.0 * $least_start}] [expr {100.0 * $most_start}]]
} else {
    pass [format "this netlist starts at %.2f%% in the frozen core (%.1f%% to %.1f%%)" \
        [expr {100.0 * $start}] [expr {100.0 * $least_start}] [expr {100.0 * $most_start}]]
}

# Macros: places and orientations
proc branch_of {name} {
    if {[regexp {u_(?:corr|hist)_sram(\d+)} $name -> index]} {
        return $index
    }
    regexp {(\d+)\D*$} $name -> index
    return $index
}
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        lappend found [list [branch_of [$inst getName]] $inst]
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set corr [macros_of $corr_master]
set history [macros_of $history_master]
if {[llength $corr] != 4 || [llength $history] != 2} {
    fail "expected 4 correlation and 2 history SRAMs"
}
set near 0.01
# Correlation SRAMs: the north row flush with the core top, the other row
# under it across the channel, each SRAM facing its partner
foreach index {0 1 2 3} orient {R0 R0 MX MX} {
    set inst [lindex $corr $index]
    if {[$inst getOrient] ne $orient} {
        fail "correlation SRAM $index is [$inst getOrient], not $orient"
    } else {
        pass "correlation SRAM $index $orient"
    }
}
foreach index {0 1} {
    lassign [box_of [lindex $corr $index]] lx ly ux uy
    lassign [box_of [lindex $corr [expr {$index + 2}]]] plx ply pux puy
    if {abs($uy - $core_uy) > $near} {
        fail [format "correlation SRAM %d is %.2f um below the core top" $index [expr {$core_uy - $uy}]]
    } elseif {abs($plx - $lx) > $near || abs($ly - $puy - $corr_channel) > $near} {
        fail [format "correlation SRAM %d at (%.2f %.2f) does not face SRAM %d at (%.2f %.2f) across the %.0f um channel" \
            [expr {$index + 2}] $plx $ply $index $lx $ly $corr_channel]
    } else {
        pass [format "correlation SRAMs %d and %d face each other across %.1f um" $index [expr {$index + 2}] [expr {$ly - $puy}]]
    }
}
foreach pair {{0 1} {2 3}} row {north channel} {
    set gap [expr {[lindex [box_of [lindex $corr [lindex $pair 1]]] 0] - [lindex [box_of [lindex $corr [lindex $pair 0]]] 2]}]
    if {$gap < 120.0} {
        fail [format "gap of the %s row is %.1f um" $row $gap]
    } else {
        pass [format "gap of the %s row %.1f um" $row $gap]
    }
}

# Write word: the four A_DIN pins of every bit within the span bound
set spans {}
foreach inst $corr {
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DIN\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set box [$iterm getBBox]
        dict lappend spans $bit [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
set widest 0.0
set widest_bit ""
set over 0
dict for {bit points} $spans {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] != 4} {
        fail "write word bit $bit has [llength $points] A_DIN pins"
        incr over
    }
    if {$span > $widest} {
        set widest $span
        set widest_bit $bit
    }
    if {$span > $write_word_span_limit} {
        incr over
    }
}
if {[dict size $spans] != 48 || $over} {
    fail [format "write word: %d of %d bits over %.0f um, widest %.1f um (bit %s)" \
        $over [dict size $spans] $write_word_span_limit $widest $widest_bit]
} else {
    pass [format "write word: 48 bits within %.0f um, widest %.1f um (bit %s)" $write_word_span_limit $widest $widest_bit]
}

# History SRAMs: south corners, pins facing north
foreach index {0 1} edge {west east} {
    set inst [lindex $history $index]
    lassign [box_of $inst] lx ly ux uy
    set flush [expr {abs($ly - $core_ly) < $near && ($edge eq "west" ? abs($lx - $core_lx) < $near : abs($ux - $core_ux) < $near)}]
    if {[$inst getOrient] ne "MX" || !$flush} {
        fail "history SRAM $index is [$inst getOrient] at ($lx $ly), not MX in the south-$edge corner"
    } else {
        pass "history SRAM $index MX in the south-$edge corner"
    }
}

# Keep-outs: no cell within the halo of a macro, nor in front of its pins
set zones {}
foreach inst [concat $corr $history] {
    lassign [box_of $inst] lx ly ux uy
    lappend zones [list [$inst getName] [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}]]
    switch [$inst getOrient] {
        R0   { lappend zones [list "[$inst getName] pins" $lx [expr {$ly - $pin_side_keepout}] $ux $ly] }
        MX   { lappend zones [list "[$inst getName] pins" $lx $uy $ux [expr {$uy + $pin_side_keepout}]] }
        R90  { lappend zones [list "[$inst getName] pins" $ux $ly [expr {$ux + $pin_side_keepout}] $uy] }
        R270 { lappend zones [list "[$inst getName] pins" [expr {$lx - $pin_side_keepout}] $ly $lx $uy] }
    }
}
set intruders 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
        continue
    }
    incr cells
    lassign [box_of $inst] lx ly ux uy
    foreach zone $zones {
        lassign $zone name zx1 zy1 zx2 zy2
        if {$lx < $zx2 - $near && $ux > $zx1 + $near && $ly < $zy2 - $near && $uy > $zy1 + $near} {
            if {$intruders < 5} {
                fail "[$inst getName] lies in the keep-out of $name"
            }
            incr intruders
        }
    }
}
if {$intruders == 0} {
    pass "keep-outs clear of all $cells cells"
} else {
    fail "$intruders cells in keep-outs"
}

# Pins: side and layer by interface
proc side_of {name} {
    if {[string match dec_* $name]} { return west }
    if {[string match fft_* $name]} { return east }
    if {[string match sym_* $name]} { return north }
    return south
}
set counts [dict create west 0 east 0 north 0 south 0]
set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected [side_of $name]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        incr wrong
        continue
    }
    set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$pin_box getTechLayer] getName]
    lassign [list [um [$pin_box xMin]] [um [$pin_box yMin]] [um [$pin_box xMax]] [um [$pin_box yMax]]] lx ly ux uy
    switch $expected {
        west  { set on_edge [expr {abs($lx - $die_lx) < $near}]; set want $pin_layer_ew }
        east  { set on_edge [expr {abs($ux - $die_ux) < $near}]; set want $pin_layer_ew }
        north { set on_edge [expr {abs($uy - $die_uy) < $near}]; set want $pin_layer_ns }
        south { set on_edge [expr {abs($ly - $die_ly) < $near}]; set want $pin_layer_ns }
    }
    if {!$on_edge || $layer ne $want} {
        if {$wrong < 5} {
            fail "port $name is on $layer at ($lx $ly), not on the $expected edge on $want"
        }
        incr wrong
    } else {
        dict incr counts $expected
    }
}
set expected_counts {west 100 east 116 north 100 south 125}
if {$wrong == 0 && $counts eq $expected_counts} {
    pass "pins $counts"
} else {
    fail "pins $counts with $wrong misplaced, expected $expected_counts"
}

# Pin order along each edge, lowest coordinate first: the order of release
# 2.1, branch 3 lowest on the west and east edges
proc bus_bits {bus first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}
proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}
set expected_order [dict create west {} east {} north {} south {}]
foreach branch {3 2 1 0} {
    dict lappend expected_order west "dec_valid\[$branch\]" {*}[bus_bits dec_i [expr {12 * $branch}] 12] \
        {*}[bus_bits dec_q [expr {12 * $branch}] 12]
    dict lappend expected_order east "fft_valid\[$branch\]" {*}[bus_bits fft_i [expr {14 * $branch}] 14] \
        {*}[bus_bits fft_q [expr {14 * $branch}] 14]
}
dict set expected_order north [concat sym_req_valid [port_bits sym_req_branch*] [port_bits sym_req_data*] \
    sym_valid [port_bits sym_data*]]
dict set expected_order south [concat trk_valid trk_good [port_bits trk_offset*] clk rst_n test_mode scan_en \
    [port_bits scan_in*] [port_bits scan_out*] pclk presetn apb_sel apb_enable apb_write [port_bits apb_addr*] \
    [port_bits apb_wdata*] [port_bits apb_rdata*] apb_ready apb_slverr]
set along [dict create west {} east {} north {} south {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} continue
    set side [side_of [$bterm getName]]
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set position [expr {$side in {west east} ? [$pin_box yMin] + [$pin_box yMax] : [$pin_box xMin] + [$pin_box xMax]}]
    dict lappend along $side [list $position [$bterm getName]]
}
foreach side {west east north south} {
    set found [lmap item [lsort -integer -index 0 [dict get $along $side]] {lindex $item 1}]
    set expected [dict get $expected_order $side]
    if {$found ne $expected} {
        set index 0
        while {[lindex $found $index] eq [lindex $expected $index]} {
            incr index
        }
        fail "pin order on the $side edge: [lindex $found $index] at place [expr {$index + 1}], expected [lindex $expected $index]"
    } else {
        pass "pin order on the $side edge, [llength $found] pins"
    }
}

# Branch pins between the history SRAMs and the channel's lower row
set history_top [lindex [box_of [lindex $history 0]] 3]
set row_bottom [lindex [box_of [lindex $corr 2]] 1]
set outside 0
foreach bterm [$block getBTerms] {
    if {[side_of [$bterm getName]] ni {west east}} continue
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[um [$pin_box yMin]] < $history_top || [um [$pin_box yMax]] > $row_bottom} {
        incr outside
    }
}
if {$outside} {
    fail "$outside west or east pins lie outside the stretch between the history SRAMs and the channel"
} else {
    pass "west and east pins between the history SRAMs and the channel"
}

# Grid and wires: nothing on TopMetal2, no signal wire above Metal5
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                    incr high_wires
                }
            }
        }
    }
}
if {$high_wires} {
    fail "$high_wires supply shapes on TopMetal2"
} else {
    pass "TopMetal2 free"
}
set handle [open $::env(CHECK_DEF)]
set in_nets 0
set high_signal 0
while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { break }
    if {$in_nets && [regexp {TopMetal} $line]} { incr high_signal }
}
close $handle
if {$high_signal} {
    fail "$high_signal signal wire segments above Metal5"
} else {
    pass "signal wires on Metal5 and below"
}

# Scan: every register a scan flop, eight chains from scan_in[k] to scan_out[k],
# one clock each, none ending on a synchronizer's first stage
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
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        lassign [driver_of $net] kind found
        if {$kind eq "port"} { return $found }
        if {$kind ne "pin"} { return "" }
        set driver [$found getInst]
        set cell [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $cell]} {
            set iterm [$driver findITerm CLK]
        } elseif {[string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}
set scan_cells [lsort -unique [dict values $scan_masters]]
set plain_cells [dict keys $scan_masters]
set all_scan {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    # Spare flops stay plain and out of every chain
    if {[string match spare_* [$inst getName]]} continue
    if {$cell in $plain_cells} {
        fail "[$inst getName] is still a plain flop"
    }
    if {$cell in $scan_cells} {
        dict set all_scan [$inst getName] 0
    }
}
proc scan_load {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}
# The scan path may pass buffers and inverter pairs that repair has added
proc repeater_output {inst} {
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_buf* $cell] && ![string match sg13g2_inv* $cell]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}
proc through_buffers {net} {
    set loads [scan_load $net]
    if {[llength $loads]} { return [list $net $loads] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set next [repeater_output [$iterm getInst]]
        if {$next ne "" && $next ne "NULL"} {
            set result [through_buffers $next]
            if {[llength [lindex $result 1]]} { return $result }
        }
    }
    return [list $net {}]
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set next [repeater_output [$iterm getInst]]
        if {$next ne "" && $next ne "NULL" && [reaches_port $next $port]} { return 1 }
    }
    return 0
}
set chains_found 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_term [$block findBTerm "scan_in\[$chain\]"]
    if {$port_term eq "NULL" || [$port_term getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port_term getNet]
    set length 0
    set clocks {}
    set last ""
    while {1} {
        lassign [through_buffers $net] net loads
        if {[llength $loads] != 1} break
        set flop [lindex $loads 0]
        if {![dict exists $all_scan [$flop getName]] || [dict get $all_scan [$flop getName]]} {
            fail "chain $chain meets [$flop getName] twice or off the scan flops"
            break
        }
        dict set all_scan [$flop getName] 1
        lappend clocks [clock_port $flop]
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {$last eq "" || ![reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]} {
        fail "chain $chain does not end on scan_out\[$chain\]"
        continue
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        fail "chain $chain runs on clocks {$clocks}"
        continue
    }
    lassign [driver_of [[$last findITerm D] getNet]] kind found
    while {$kind eq "pin" && [regexp {^sg13g2_(buf|inv)_} [[[$found getInst] getMaster] getName]]} {
        lassign [driver_of [[[$found getInst] findITerm A] getNet]] kind found
    }
    if {$kind eq "pin"} {
        set driver [$found getInst]
        set driver_cell [[$driver getMaster] getName]
        if {$driver_cell eq "sg13g2_tiehi" || ($driver_cell in $scan_cells && [clock_port $driver] ne [lindex $clocks 0])} {
            fail "chain $chain ends on the synchronizer first stage [$last getName]"
            continue
        }
    }
    pass "chain $chain on [lindex $clocks 0], $length flops"
    incr chains_found
}
set loose [llength [lmap {name seen} $all_scan {if {$seen} continue; set name}]]
if {$loose} {
    fail "$loose scan flops are on no chain"
}
if {$chains_found != $scan_chains} {
    fail "$chains_found of $scan_chains chains are whole"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
