# Reads one corner's hand-off views back against the netlist's ports and timing

source [file join [file dirname [info script]] .. flow settings.tcl]
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
# A fault run names other files in place of the views
set lef_file $views/iqc.lef
if {[info exists ::env(CHECK_LEF)]} {
    set lef_file $::env(CHECK_LEF)
}
set lib_file $views/iqc_$corner.lib
if {[info exists ::env(CHECK_LIB)]} {
    set lib_file $::env(CHECK_LIB)
}

# A model that reads a port better than the netlist can hide a miss at the
# top, so it may do so by 50 ps at most, the hold uncertainty that the
# constraints keep on both clocks. Reading worse only costs the top margin,
# and the hold arcs of inputs with a large fanout do so by tens of ps.
set margin_above 0.050
set margin_below 0.100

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
set in [open $views/iqc.v]
set text [read $in]
close $in
set header [string range $text [string first "module iqc" $text] [string first "endmodule" $text]]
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
set master [[ord::get_db] findMaster iqc]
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
puts $out "  iqc u_iqc ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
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

# Port timing: the model's slacks against the netlist's under the same
# constraints, which include the derates, as a top applies them
source [file join [file dirname [info script]] views_ports.tcl]
set model [port_slacks]
set netlist_figures $views/check_views_${corner}_netlist.txt
set netlist {}
set in [open $netlist_figures]
foreach line [split [string trim [read $in]] \n] {
    dict set netlist [lindex $line 0] [lrange $line 1 2]
}
close $in
if {[dict size $netlist] == 0 || [dict size $netlist] != [dict size $model]} {
    fail "netlist figures for [dict size $netlist] ports in $netlist_figures, model [dict size $model]"
}

# Each port's two slacks side by side, grouped by interface and direction
set rows {}
dict for {name pair} $model {
    if {![dict exists $netlist $name]} {
        fail "no netlist figure for $name"
        continue
    }
    set direction [expr {[get_property [get_ports $name] direction] eq "input" ? "in" : "out"}]
    dict lappend rows "[lindex [split $name _] 0] $direction" [list $name {*}$pair {*}[dict get $netlist $name]]
}

set highest 0.0
set lowest 0.0
set compared 0
dict for {group entries} $rows {
    set line [format "check_views: %s timing %-9s %3d ports" $corner $group [llength $entries]]
    foreach side {setup hold} model_index {1 2} netlist_index {3 4} {
        set model_slacks {}
        set netlist_slacks {}
        set differences {}
        foreach entry $entries {
            set name [lindex $entry 0]
            set model_slack [lindex $entry $model_index]
            set netlist_slack [lindex $entry $netlist_index]
            if {"INF" in [list $model_slack $netlist_slack]} {
                if {$model_slack ne $netlist_slack} {
                    fail "$name $side slack model $model_slack, netlist $netlist_slack"
                }
                continue
            }
            set difference [expr {$model_slack - $netlist_slack}]
            if {$difference > $margin_above || $difference < -$margin_below} {
                fail [format "%s %s slack model %.3f, netlist %.3f ns" $name $side $model_slack $netlist_slack]
            }
            set highest [expr {max($highest, $difference)}]
            set lowest [expr {min($lowest, $difference)}]
            lappend model_slacks $model_slack
            lappend netlist_slacks $netlist_slack
            lappend differences $difference
            incr compared
        }
        if {[llength $differences]} {
            append line [format ", %s %.3f / %.3f (%+.3f to %+.3f)" $side \
                [tcl::mathfunc::min {*}$model_slacks] [tcl::mathfunc::min {*}$netlist_slacks] \
                [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
        }
    }
    puts $line
}
puts [format "check_views: %s model minus netlist slack %+.3f to %+.3f ns over %d slacks, allowed %+.3f to %+.3f ns" \
    $corner $lowest $highest $compared -$margin_below $margin_above]
if {$compared == 0} {
    fail "no port slack to compare"
}

if {$failures} {
    puts "check_views: $corner FAIL ($failures)"
    exit 1
}
puts "check_views: $corner PASS"
