# Clock arrival behind the clock gates against the free clock, at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set corner slow
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints iqc.sdc]
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $rc_script
    estimate_parasitics -placement
}

# Largest difference between the mean arrival behind the gates and on the free
# clock. Each kind spreads about 0.05 ns either side of its own mean, so a
# larger difference means that one kind was balanced to another target.
set limit 0.05
if {[info exists ::env(CHECK_LIMIT)]} {
    set limit $::env(CHECK_LIMIT)
}

# Tree cells
# A cell of the tree drives a clock net. A clock gate has more than one signal
# input, a buffer or inverter one.
proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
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
    return [expr {[clock_output $inst] ne "" && $inputs > 1}]
}

# The clock input of a tree cell: a buffer's only input, a gate's input on a
# clock net
proc clock_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    foreach iterm $inputs {
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

# The way from a clock pin back to the port: cells passed, the nearest gate,
# and whether one of the flow's later clocks (cells named clock_delay*) lies on
# it
proc trace {iterm} {
    set levels 0
    set gate ""
    set late 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        incr levels
        if {[string match clock_delay* [$inst getName]]} {
            set late 1
        }
        set input [clock_input $inst]
        if {[is_gate $inst] && $gate eq ""} {
            set gate [$inst getName]
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return [list $levels $gate $late]
}

# Arrival as the port budgets take it, midway between early and late
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc summary {values} {
    return [format "%d pins, mean %.3f, min %.3f, max %.3f ns" [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Register clock pins by kind of branch
set failures 0
set lines {}
set clock_of {}
set kind_of {}
set means {}
set late_means {}
foreach clock {clk pclk} {
    set times {gated {} free {} late {}}
    set levels {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [clock_output $inst] ne ""} continue
        set name [get_full_name $pin]
        set time [arrival $pin]
        if {$time eq ""} {
            lappend lines "clock_balance: FAIL no arrival at $name"
            incr failures
            continue
        }
        lassign [trace $iterm] level gate late
        set kind [expr {$late ? "late" : ($gate eq "" ? "free" : "gated")}]
        dict lappend times $kind $time
        dict incr levels "$kind $level"
        dict set clock_of $name $clock
        dict set kind_of $name $kind
    }
    foreach kind {gated free} {
        if {[llength [dict get $times $kind]] == 0} {
            lappend lines "clock_balance: FAIL $clock has no $kind registers"
            incr failures
        }
    }
    if {[llength [dict get $times gated]] == 0 || [llength [dict get $times free]] == 0} continue
    set all [concat {*}[dict values $times]]
    dict set means $clock [mean $all]
    dict set late_means $clock [mean [lmap pin [all_registers -clock $clock -clock_pins] {
        if {![dict exists $kind_of [get_full_name $pin]]} continue
        get_property $pin arrival_max_rise
    }]]
    foreach kind {gated free late} {
        if {[llength [dict get $times $kind]] == 0} continue
        lappend lines [format "clock_balance: %s %s %-5s %s" $corner $clock $kind [summary [dict get $times $kind]]]
    }
    set offset [expr {[mean [dict get $times gated]] - [mean [dict get $times free]]}]
    lappend lines [format "clock_balance: %s %s gated minus free %+.3f ns, mean of all %.3f ns" \
        $corner $clock $offset [mean $all]]
    if {abs($offset) > $limit} {
        incr failures
    }
    foreach key [lsort -dictionary [dict keys $levels]] {
        lappend lines [format "  %-6s %-5s %2d cells from the port: %d pins" $clock {*}$key [dict get $levels $key]]
    }
}

# Clock gates: their own clock pin and output
set gate_lines {}
set delays {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_gate $inst]} continue
    set name [string map {\\ ""} [$inst getName]]
    set output [clock_output $inst]
    set input [clock_input $inst]
    if {$input eq ""} {
        lappend lines "clock_balance: FAIL no clock input found at the gate $name"
        incr failures
        continue
    }
    set in_time [arrival [get_pins $name/[[$input getMTerm] getName]]]
    set out_time [arrival [get_pins $name/[[$output getMTerm] getName]]]
    if {$in_time eq "" || $out_time eq ""} {
        lappend lines "clock_balance: FAIL no arrival at the gate $name"
        incr failures
        continue
    }
    lappend delays [expr {$out_time - $in_time}]
    lappend gate_lines [format "  %6.3f %6.3f ns  %2d cells from the port  %s" $in_time $out_time \
        [lindex [trace $input] 0] $name]
}
if {[llength $delays] == 0} {
    lappend lines "clock_balance: FAIL no clock gates found"
    incr failures
} else {
    lappend lines [format "clock_balance: %s %d clock gates, gate delay mean %.3f, min %.3f, max %.3f ns" \
        $corner [llength $delays] [mean $delays] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}

# Registers that capture each input bus, against the mean of their clock
set port_lines {}
set buses {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} continue
    dict lappend buses [regsub {\[[0-9]+\]$} $name ""] $port
}
dict for {bus ports} $buses {
    set cells [get_fanout -from $ports -flat -endpoints_only -only_cells]
    set captured {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"] {
        set name [get_full_name $pin]
        if {![dict exists $clock_of $name]} continue
        dict lappend captured [dict get $clock_of $name] $pin
    }
    dict for {clock pins} $captured {
        if {![dict exists $means $clock]} continue
        set gated 0
        set early {}
        set times {}
        foreach pin $pins {
            lappend times [arrival $pin]
            lappend early [get_property $pin arrival_min_rise]
            if {[dict get $kind_of [get_full_name $pin]] ne "free"} {
                incr gated
            }
        }
        lappend port_lines [format "  %-12s %-4s %4d registers, %3d gated, %+.3f to %+.3f ns from the mean, earliest early arrival %.3f ns, %.3f ns before the late mean" \
            $bus $clock [llength $pins] $gated \
            [expr {[tcl::mathfunc::min {*}$times] - [dict get $means $clock]}] \
            [expr {[tcl::mathfunc::max {*}$times] - [dict get $means $clock]}] \
            [tcl::mathfunc::min {*}$early] [expr {[dict get $late_means $clock] - [tcl::mathfunc::min {*}$early]}]]
    }
}
set verdict [format "clock_balance: %s %s (limit %s ns)" [expr {$failures ? "FAIL" : "PASS"}] $corner $limit]

foreach line $lines {
    puts $line
}
if {[info exists ::env(CHECK_REPORT)]} {
    set out [open $::env(CHECK_REPORT) w]
    puts $out "Clock arrival behind the clock gates and on the free clock at the $corner corner, functional mode"
    puts $out "layout $::env(CHECK_DEF)"
    puts $out "parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "placement estimates"}]"
    puts $out "arrival of the rising edge midway between early and late, as the port budgets take it\n"
    puts $out [join $lines \n]
    puts $out "\nInput buses and the registers that capture them"
    puts $out [join $port_lines \n]
    puts $out "\nClock gates: arrival at the clock pin and at the output"
    puts $out [join $gate_lines \n]
    puts $out "\n$verdict"
    close $out
}
puts $verdict
exit [expr {$failures ? 1 : 0}]
