# Pins: decimators west, FFT buffers east, symbol memory north, tracker, APB,
# clocks, resets and test south. Called from floorplan.tcl.

proc bits {pattern} {
    set names [lmap port [get_ports $pattern] {get_name $port}]
    return [lsort -dictionary $names]
}

proc branch_slice {bus width branch} {
    set names {}
    for {set bit [expr {$width * $branch}]} {$bit < $width * ($branch + 1)} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Spreads the pins evenly over lo..hi along one die edge, first name at lo
proc place_side {names side layer lo hi track} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $names]
    set step [expr {floor(($hi - $lo) / $count / $track) * $track}]
    set step [expr {min($step, 6 * $track)}]
    if {$step < 2 * $track} {
        error "pins: $count pins do not fit on the $side edge between $lo and $hi"
    }
    set start [expr {($lo + $hi - $step * ($count - 1)) / 2.0}]
    set start [expr {round($start / $track) * $track}]
    foreach name $names {
        switch $side {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $start] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $start] }
            south { set location [list $start [expr {[$die yMin] / double($dbu)}]] }
            north { set location [list $start [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set start [expr {$start + $step}]
    }
}

proc box_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# West and east: branch pins between the history SRAMs and the lower row of
# correlation SRAMs, where the main path runs, branch 0 at the top
lassign [box_um [lindex $history_srams 0]] - - - history_top
lassign [box_um [lindex $corr_srams 2]] - channel_row_bottom
set stretch_lo [expr {$history_top + $macro_halo + $pin_side_keepout}]
set stretch_hi [expr {$channel_row_bottom - $pin_side_keepout}]

set west_pins {}
set east_pins {}
foreach branch {3 2 1 0} {
    lappend west_pins "dec_valid\[$branch\]"
    lappend west_pins {*}[branch_slice dec_i 12 $branch]
    lappend west_pins {*}[branch_slice dec_q 12 $branch]
    lappend east_pins "fft_valid\[$branch\]"
    lappend east_pins {*}[branch_slice fft_i 14 $branch]
    lappend east_pins {*}[branch_slice fft_q 14 $branch]
}
place_side $west_pins west $pin_layer_ew $stretch_lo $stretch_hi 0.42
place_side $east_pins east $pin_layer_ew $stretch_lo $stretch_hi 0.42

# North: symbol memory in the gap of the north row
lassign [box_um [lindex $corr_srams 0]] - - gap_lo
lassign [box_um [lindex $corr_srams 1]] gap_hi
set north_pins [concat sym_req_valid [bits sym_req_branch*] [bits sym_req_data*] sym_valid [bits sym_data*]]
place_side $north_pins north $pin_layer_ns [expr {$gap_lo + $macro_halo}] [expr {$gap_hi - $macro_halo}] 0.48

# South: tracker, clocks, resets, test and APB between the history SRAMs
lassign [box_um [lindex $history_srams 0]] - - gap_lo
lassign [box_um [lindex $history_srams 1]] gap_hi
set south_pins [concat trk_valid trk_good [bits trk_offset*] clk rst_n test_mode scan_en \
    [bits scan_in*] [bits scan_out*] pclk presetn apb_sel apb_enable apb_write [bits apb_addr*] \
    [bits apb_wdata*] [bits apb_rdata*] apb_ready apb_slverr]
place_side $south_pins south $pin_layer_ns [expr {$gap_lo + $macro_halo}] [expr {$gap_hi - $macro_halo}] 0.48

set placed [expr {[llength $west_pins] + [llength $east_pins] + [llength $north_pins] + [llength $south_pins]}]
if {$placed != [llength [get_ports *]]} {
    error "pins: placed $placed of [llength [get_ports *]] ports"
}
