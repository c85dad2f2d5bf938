# Reads one corner's hand-off views back against the netlist's ports and timing

source [file join [file dirname [info script]] .. flow settings.tcl]
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
# A fault run names other files in place of the views
set lef_file $views/$view_cell.lef
if {[info exists ::env(CHECK_LEF)]} {
    set lef_file $::env(CHECK_LEF)
}
set lib_file $views/${view_cell}_$corner.lib
set model_figures $views/check_views_${corner}_model.txt
if {[info exists ::env(CHECK_LIB)]} {
    set lib_file $::env(CHECK_LIB)
    set model_figures [file rootname $lib_file].figures.txt
}

# A model that reads a port better than the netlist can hide a miss at the
# top, so it may do so by 50 ps at most, the hold uncertainty that the
# constraints keep on both clocks. Reading worse only costs the top margin,
# and the hold arcs of inputs with a large fanout do so by tens of ps.
set margin_above 0.050
set margin_below 0.100
# The model's clock-to-output, late and early, may differ from the netlist's
# by 15 ps either way. That is about half the derate on the shortest arc (the
# early arrival of an APB output at the fast corner, 0.53 ns, carries 28 ps),
# so a delay arc without its derate fails.
set delay_tolerance 0.015

set failures 0
proc fail {text} {
    global corner failures
    puts "check_views: $corner FAIL $text"
    incr failures
}

read_lef $tech_lef
read_lef $lef_file
# Standard cells for the constraints' driving cell, then the model
foreach lib [dict get $corner_libs $corner] {
    if {[string match *stdcell* $lib]} {
        read_liberty $lib
    }
}
read_liberty $lib_file

# Ports of the netlist, bit by bit
set netlist_bits {}
set declarations {}
set in [open $views/$view_cell.v]
set text [read $in]
close $in
set header [string range $text [string first "module $view_cell " $text] [string first "endmodule" $text]]
foreach {line dir msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $header] {
    if {$msb eq ""} {
        lappend netlist_bits $name
        lappend declarations "$dir $name;"
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend netlist_bits "$name\[$bit\]"
        }
        lappend declarations "$dir \[$msb:$lsb\] $name;"
    }
}

# Abstract: signal pins on the edge and layer that the floorplan gives each
# interface, supplies on TopMetal1, Metal1 to Metal5 blocked over the block
set master [[ord::get_db] findMaster $view_cell]
if {$master eq "NULL"} {
    fail "no macro $view_cell in $lef_file"
    puts "check_views: $corner FAIL ($failures)"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
proc side_of {name} {
    if {[string match dec_* $name]} { return west }
    if {[string match fft_* $name]} { return east }
    if {[string match sym_* $name]} { return north }
    return south
}
set lef_bits {}
set supplies {}
set sides [dict create west 0 east 0 north 0 south 0]
set misplaced 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
        lappend supplies "$name [llength $boxes]"
        if {$layers ne "TopMetal1"} {
            fail "supply $name on {$layers}, not TopMetal1"
        }
        continue
    }
    lappend lef_bits $name
    set want [side_of $name]
    set want_layer [expr {$want in {west east} ? $pin_layer_ew : $pin_layer_ns}]
    set edges {}
    set layers {}
    foreach box $boxes {
        if {[$box xMin] == 0} { lappend edges west }
        if {[$box xMax] == $width} { lappend edges east }
        if {[$box yMin] == 0} { lappend edges south }
        if {[$box yMax] == $height} { lappend edges north }
        lappend layers [[$box getTechLayer] getName]
    }
    set edges [lsort -unique $edges]
    set layers [lsort -unique $layers]
    if {[llength $edges] == 1} {
        dict incr sides $edges
    }
    if {$edges ne $want || $layers ne $want_layer} {
        if {$misplaced < 5} {
            fail "pin $name is on the edge {$edges} on {$layers}, not $want on $want_layer"
        }
        incr misplaced
    }
}
set expected_sides {west 100 east 116 north 100 south 125}
puts "check_views: $corner lef pins $sides, $misplaced off their edge or layer, supplies $supplies"
if {$sides ne $expected_sides || $misplaced} {
    fail "lef pins $sides with $misplaced off their edge or layer, expected $expected_sides"
}
if {[llength $supplies] != 2} {
    fail "lef supplies {$supplies}, expected VDD and VSS"
}
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend blocked $layer
    } elseif {![string match Metal* $layer]} {
        fail "obstruction on $layer"
    }
}
set blocked [lsort -unique $blocked]
puts "check_views: $corner lef blocked over the block: $blocked"
if {$blocked ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    fail "lef blocks {$blocked} over the block, not Metal1 to Metal5"
}

# The model as one instance in a wrapper with the netlist's ports
set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
set wrapper [file join $views check_views_$corner.v]
set out [open $wrapper w]
puts $out "module views_top ([join $names {, }]);"
foreach declaration $declarations {
    puts $out "  $declaration"
}
puts $out "  $view_cell u_iqc ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design views_top
set lib_bits [lmap pin [get_pins u_iqc/*] {string range [get_full_name $pin] 6 end}]

foreach {view bits} [list lef $lef_bits liberty $lib_bits] {
    set missing [lmap bit $netlist_bits {expr {$bit in $bits ? [continue] : $bit}}]
    set extra [lmap bit $bits {expr {$bit in $netlist_bits ? [continue] : $bit}}]
    puts [format "check_views: %s %s %d pins, netlist %d ports, %d missing, %d extra" \
        $corner $view [llength $bits] [llength $netlist_bits] [llength $missing] [llength $extra]]
    if {[llength $missing] || [llength $extra]} {
        fail "$view missing {[lrange $missing 0 9]} extra {[lrange $extra 0 9]}"
    }
}

# Port timing: the model's slacks and clock-to-output against the netlist's
# under the same constraints and derates. The model carries the block's
# derate in its own arcs, so its instance is timed without one, as the chip
# will time it.
source [file join [file dirname [info script]] views_ports.tcl]
set_timing_derate -early 1.0 -cell_delay [get_cells u_iqc]
set_timing_derate -late 1.0 -cell_delay [get_cells u_iqc]
set model [port_slacks]
set out [open $model_figures w]
dict for {name values} $model {
    puts $out "$name [join $values { }]"
}
close $out
set netlist_figures $views/check_views_${corner}_netlist.txt
set netlist {}
set in [open $netlist_figures]
foreach line [split [string trim [read $in]] \n] {
    dict set netlist [lindex $line 0] [lrange $line 1 4]
}
close $in
if {[dict size $netlist] == 0 || [dict size $netlist] != [dict size $model]} {
    fail "netlist figures for [dict size $netlist] ports in $netlist_figures, model [dict size $model]"
}

# Each port's figures side by side, grouped by interface and direction
set rows {}
dict for {name figures} $model {
    if {![dict exists $netlist $name]} {
        fail "no netlist figure for $name"
        continue
    }
    set direction [expr {[get_property [get_ports $name] direction] eq "input" ? "in" : "out"}]
    dict lappend rows "[lindex [split $name _] 0] $direction" [list $name {*}$figures {*}[dict get $netlist $name]]
}

# Slacks: setup and hold. Delays: an output's latest and earliest arrival.
set all_differences [dict create slack {} delay {}]
set netlist_delays {}
dict for {group entries} $rows {
    set line [format "check_views: %s timing %-9s %3d ports" $corner $group [llength $entries]]
    foreach side {setup hold late early} kind {slack slack delay delay} model_index {1 2 3 4} netlist_index {5 6 7 8} {
        set model_values {}
        set netlist_values {}
        set differences {}
        foreach entry $entries {
            set name [lindex $entry 0]
            set model_figure [lindex $entry $model_index]
            set netlist_figure [lindex $entry $netlist_index]
            if {"-" in [list $model_figure $netlist_figure]} {
                if {$model_figure ne $netlist_figure} {
                    fail "$name $side model $model_figure, netlist $netlist_figure"
                }
                continue
            }
            if {"INF" in [list $model_figure $netlist_figure]} {
                if {$model_figure ne $netlist_figure} {
                    fail "$name $side $kind model $model_figure, netlist $netlist_figure"
                }
                continue
            }
            set difference [expr {$model_figure - $netlist_figure}]
            if {$kind eq "slack"} {
                set bad [expr {$difference > $margin_above || $difference < -$margin_below}]
            } else {
                set bad [expr {abs($difference) > $delay_tolerance}]
                lappend netlist_delays $netlist_figure
            }
            if {$bad} {
                fail [format "%s %s %s model %.3f, netlist %.3f ns" $name $side $kind $model_figure $netlist_figure]
            }
            dict lappend all_differences $kind $difference
            lappend model_values $model_figure
            lappend netlist_values $netlist_figure
            lappend differences $difference
        }
        if {[llength $differences]} {
            set worst [expr {$side eq "late" ? "max" : "min"}]
            append line [format ", %s %.3f / %.3f (%+.3f to %+.3f)" $side \
                [tcl::mathfunc::$worst {*}$model_values] [tcl::mathfunc::$worst {*}$netlist_values] \
                [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
        }
    }
    puts $line
}
foreach kind {slack delay} what {"slack" "clock-to-output"} low [list -$margin_below -$delay_tolerance] high [list $margin_above $delay_tolerance] {
    set differences [dict get $all_differences $kind]
    if {[llength $differences] == 0} {
        fail "no $what to compare"
        continue
    }
    puts [format "check_views: %s model minus netlist %s %+.3f to %+.3f ns over %d figures, allowed %+.3f to %+.3f ns" \
        $corner $what [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
        [llength $differences] $low $high]
}
if {[llength $netlist_delays]} {
    puts [format "check_views: %s shortest clock-to-output in the netlist %.3f ns" \
        $corner [tcl::mathfunc::min {*}$netlist_delays]]
}

if {$failures} {
    puts "check_views: $corner FAIL ($failures)"
    exit 1
}
puts "check_views: $corner PASS"
