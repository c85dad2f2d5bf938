# Checks of a placed layout (CHECK_DEF) and its constraints (CHECK_SDC, CHECK_MODE)

source [file join [file dirname [info script]] settings.tcl]

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "ok   $text"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
# Constraints are checked at the slow corner alone
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]

# Constraints
# A get_ports, get_pins or get_cells that matches nothing is only a warning in
# the timer, so every warning raised while the SDC is read is counted here.
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/iqc.sdc"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set ::SIGNOFF_MODE $mode
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_reported $id $message
}
if {[catch {read_sdc $sdc_file} message]} {
    fail "$sdc_file ($mode): $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
if {[llength $sdc_warnings] > 0} {
    foreach warning $sdc_warnings {
        fail "$sdc_file ($mode): $warning"
    }
} else {
    pass "$sdc_file read in mode $mode with no warning"
}

# check_setup returns 1 when none of the named checks finds anything
if {[check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    pass "no unconstrained endpoint, unclocked register or timing loop ($mode)"
} else {
    fail "check_setup found unconstrained endpoints, unclocked registers or loops ($mode), listed above"
}

# A second mode needs the constraints alone
if {[info exists ::env(CHECK_LAYOUT)] && !$::env(CHECK_LAYOUT)} {
    puts "check_place: constraints only, $failures failures"
    exit [expr {$failures > 0}]
}

# Macros
set failures_before $failures
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_count 6
if {[llength $macros] != $macro_count} {
    fail "[llength $macros] macros in the layout, $macro_count expected"
}
foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) lies outside the core ([$core xMin] [$core yMin] [$core xMax] [$core yMax])"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name at ($x $y) is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    if {$orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
        fail "macro $name is turned to $orient, which its LEF does not allow"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}
if {$failures == $failures_before} {
    pass "[llength $macros] macros placed inside the core, on the grid, with no overlap"
}

# Legal placement of every cell, including against the macros
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
} else {
    pass "check_placement"
}

# Supply pins
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "$open_pins supply pins in all are not on a supply net"
} elseif {$open_pins == 0} {
    pass "every supply pin is on a supply net"
}

foreach net_name {VDD VSS} {
    if {[$block findNet $net_name] eq "NULL"} {
        fail "no supply net $net_name"
        continue
    }
    if {[catch {check_power_grid -net $net_name} connected] || $connected != 1} {
        fail "check_power_grid -net $net_name: $connected"
    } else {
        pass "check_power_grid -net $net_name"
    }
}

puts "check_place: $failures failures"
exit [expr {$failures > 0}]
