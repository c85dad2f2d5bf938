# Window write path: the cells between the read registers of the correlation
# SRAMs and their write data pins. Sourced by place.tcl and cts.tcl.

# The window computes one write word for all four SRAMs from the read register
# of the branch in turn, so every bit of it starts at one corner of the die and
# ends at all four. The cells of that update are found as the fan-in of the
# SRAMs' A_DIN pins.

proc write_data_pins {} {
    global corr_master
    set pins {}
    foreach sram [get_cells -hierarchical -filter "ref_name == $corr_master" *] {
        foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
            if {[string match */A_DIN* [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
    }
    if {[llength $pins] == 0} {
        error "write path: no A_DIN pins on $corr_master"
    }
    return $pins
}

# Update logic and the registers that feed it, without the SRAMs and without
# the registers that take their read data, which macro_registers.tcl places
# in front of the read pins
proc write_path_cells {} {
    global corr_master
    set readers {}
    set outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $corr_master" *] \
        -filter "direction == output"]
    foreach cell [get_fanout -from $outputs -flat -endpoints_only -only_cells] {
        dict set readers [get_full_name $cell] 1
    }
    set cells {}
    foreach cell [get_fanin -to [write_data_pins] -flat -only_cells] {
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        if {[dict exists $readers [get_full_name $cell]]} continue
        lappend cells $cell
    }
    return $cells
}

# Registers that take the late clock: those of late_registers that reach the
# write data. Of the leak setting's delay line only the last stage does.
proc late_clock_registers {} {
    global late_registers
    set named {}
    foreach pattern $late_registers {
        foreach cell [get_cells -hierarchical $pattern] {
            dict set named [get_full_name $cell] 1
        }
    }
    set found {}
    foreach cell [write_path_cells] {
        if {[dict exists $named [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}
