# Transitions on a routed layout with its parasitics, at the slow corner in
# functional mode: data and clock pins above each step, the slowest of each,
# and the slowest pin on each of the worst setup paths

source [file join [file dirname [info script]] settings.tcl]
set ::env(SIGNOFF_MODE) func
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_db $::env(SURVEY_ODB)
read_spef $::env(SURVEY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SURVEY_SDC)

set steps {0.2 0.3 0.4 0.5 0.6 0.75 1.0 1.5}
set data {}
set clock {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set item [list [get_full_name $pin] $slew [get_property [get_cells -of_objects $pin] ref_name] [$net getName]]
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock $item
    } else {
        lappend data $item
    }
}

set report [open $::env(SURVEY_REPORT) w]
foreach kind {data clock} {
    set items [lsort -real -decreasing -index 1 [set $kind]]
    puts $report "$kind input pins: [llength $items], slowest [format %.3f [lindex $items 0 1]] ns"
    foreach step $steps {
        set count 0
        set nets {}
        foreach item $items {
            if {[lindex $item 1] <= $step} break
            incr count
            dict set nets [lindex $item 3] 1
        }
        puts $report [format "%s pins over %.2f ns: %d on %d nets" $kind $step $count [dict size $nets]]
    }
    foreach item [lrange $items 0 14] {
        lassign $item name slew master
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        set driver_cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
        puts $report [format "%s slow %.3f %s (%s) driven by %s" $kind $slew $name $master $driver_cell]
    }
    puts $report ""
}

# Slowest pin on each of the worst paths
set paths [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst_slews {}
foreach path $paths {
    set slowest 0.0
    set slowest_pin ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set slew [get_property $pin slew_max]
        if {$slew > $slowest} {
            set slowest $slew
            set slowest_pin [get_full_name $pin]
        }
    }
    lappend worst_slews [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $slowest $slowest_pin]
}
set worst_slews [lrange [lsort -real -index 1 $worst_slews] 0 299]
set table [open $::env(SURVEY_PATHS) w]
puts $table "endpoint\tslack_ns\tslowest_ns\tslowest_pin"
foreach item $worst_slews {
    puts $table [join $item "\t"]
}
close $table
puts $report "slowest pin on each of the [llength $worst_slews] worst setup paths"
foreach step $steps {
    set count 0
    foreach item $worst_slews {
        if {[lindex $item 2] > $step} {
            incr count
        }
    }
    puts $report [format "paths with a pin over %.2f ns: %d" $step $count]
}
foreach item [lrange $worst_slews 0 19] {
    puts $report [format "path to %s slack %.3f slowest %.3f at %s" {*}$item]
}
close $report
puts "transition_survey: done"
