# Largest clock insertion delay to every register and SRAM clock pin, at the
# slow corner, against the limit of 2.7 ns. openroad -no_init -exit
# checks/insertion_delay.tcl with CHECK_DEF (a layout with its clock tree),
# optional CHECK_SPEF (slow-corner parasitics, else placement estimates) and
# CHECK_LIMIT (default 2.7). Exits 1 over the limit or when pins are missing.

source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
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
set limit 2.7
if {[info exists ::env(CHECK_LIMIT)]} {
    set limit $::env(CHECK_LIMIT)
}

set failures 0
set macro_pins 0
foreach clock {clk pclk} {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            puts "insertion_delay: FAIL no arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        incr count
        if {[string match *A_CLK [get_full_name $pin]]} {
            incr macro_pins
        }
        if {$arrival > $worst} {
            set worst $arrival
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "insertion_delay: %s %d pins, largest %.3f ns at %s" $clock $count $worst $worst_pin]
    if {$count == 0 || $worst > $limit} {
        incr failures
    }
}
puts "insertion_delay: $macro_pins SRAM clock pins"
if {$macro_pins != 6} {
    incr failures
}

if {$failures} {
    puts "insertion_delay: FAIL (limit $limit ns)"
    exit 1
}
puts "insertion_delay: PASS (limit $limit ns)"
