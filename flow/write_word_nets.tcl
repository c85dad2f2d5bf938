# Nets of the window's write word and read data on a layout, for
# flow/def_wire_length.py: every net from an A_DIN pin of a correlation SRAM
# back through buffers, inverters and delay cells to the update's last gate
# (W), and every A_DOUT net (R). Also the half perimeter of the box round
# each bit's four A_DIN pins.
# WORD_DEF, WORD_OUT

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(WORD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set word_nets {}
proc back_from {net} {
    global word_nets
    if {[dict exists $word_nets [$net getName]]} return
    dict set word_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                back_from [$input getNet]
            }
        }
    }
}

set bits {}
set read_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $corr_master} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} continue
        if {[regexp {^A_DIN\[(\d+)\]$} $pin -> bit]} {
            set box [$iterm getBBox]
            dict lappend bits $bit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            back_from [$iterm getNet]
        } elseif {[string match A_DOUT* $pin]} {
            lappend read_nets [[$iterm getNet] getName]
        }
    }
}

set out [open $::env(WORD_OUT) w]
set widest 0.0
dict for {bit points} $bits {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set widest [expr {max($widest, $span)}]
}
puts $out [format "# bits %d widest_span_um %.1f" [dict size $bits] $widest]
dict for {name -} $word_nets {
    puts $out "W $name"
}
foreach name $read_nets {
    puts $out "R $name"
}
close $out
