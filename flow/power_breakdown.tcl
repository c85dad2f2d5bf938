# Power of each instance at the typical corner, from the workload's activity on
# the final netlist and the final layout's extracted wires

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(POWER_OUT)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)

# Activity file
if {![file exists $saif]} {
    error "power_breakdown: no activity file $saif"
}
if {[file size $saif] == 0} {
    error "power_breakdown: activity file $saif is empty"
}

# Typical corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty $kit_ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

read_def $::env(POWER_DEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Parasitics at nominal RC. The flow scales its extraction rules by the
# kit's spread for the slow and fast corners, so the typical corner takes
# them unscaled.
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/typ.spef
read_spef $out_dir/typ.spef

if {[catch {read_saif -scope $scope $saif} message]} {
    error "power_breakdown: $saif does not read: $message"
}

# The simulator writes no activity for the SRAMs, whose kit models are
# marked as library cells (celldefine), so each SRAM pin is given the
# activity of its net. Every value is read before the first is set, because
# each setting makes the tool propagate activity again on the next read. The
# activity is given in transitions per period of clk, the fastest clock.
set core_period [get_property [get_clocks clk] period]
set sram_pins 0
set sram_activity {}
set sram_outputs {}
foreach inst [get_cells * -filter "is_memory==1"] {
    foreach pin [get_pins -of_objects $inst] {
        incr sram_pins
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set found 0
        foreach other [get_pins -of_objects $net] {
            if {$other eq $pin} continue
            lassign [get_property $other activity] density duty origin
            if {$origin in {saif clock}} {
                lappend sram_activity [list $pin [expr {$density * $core_period * 1e-9}] $duty]
                set found 1
                break
            }
        }
        if {!$found && [get_property $pin direction] eq "output"} {
            lappend sram_outputs $pin $net
        }
    }
}

# SRAM outputs. Activity is not propagated from an SRAM output, which is
# no register, so its loads report the origin "unknown" although read_saif
# annotated them. Each output therefore takes the activity that the SAIF
# file gives the first of its load pins found there. The read data nets and
# the buffers on them stay at zero activity in report_power all the same,
# because it uses only propagated activity. The read data of the workload
# rarely changes, so this is a few microwatts at most.
set wanted [dict create]
foreach {pin net} $sram_outputs {
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set cell [string map {\\ ""} [get_full_name [get_cells -of_objects $load]]]
        dict lappend wanted $cell [get_property $load lib_pin_name]
    }
}
set saif_activity [dict create]
set path {}
set handle [open $saif]
while {[gets $handle line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line - duration]} {
        continue
    }
    if {[regexp {^\(TIMESCALE (\d+) (\w+)\)} $line - scale unit]} {
        set seconds [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
        set time_scale [expr {$scale * $seconds}]
    } elseif {[regexp {^\((INSTANCE|NET)\s*(\S*)} $line - kind name]} {
        lappend path [string map {\\ ""} $name]
    } elseif {[string trim $line] eq ")"} {
        set path [lrange $path 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)} $line - port t0 t1 toggles]} {
        set cell [lindex $path end-1]
        if {[dict exists $wanted $cell] && $port in [dict get $wanted $cell]} {
            set density [expr {$toggles / ($duration * $time_scale)}]
            dict set saif_activity $cell/$port [list $density [expr {double($t1) / $duration}]]
        }
    }
}
close $handle
foreach {pin net} $sram_outputs {
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set cell [string map {\\ ""} [get_full_name [get_cells -of_objects $load]]]
        set key $cell/[get_property $load lib_pin_name]
        if {[dict exists $saif_activity $key]} {
            lassign [dict get $saif_activity $key] density duty
            lappend sram_activity [list $pin [expr {$density * $core_period * 1e-9}] $duty]
            break
        }
    }
}

foreach item $sram_activity {
    lassign $item pin activity duty
    set_power_activity -pins $pin -activity $activity -duty $duty
}
set sram_filled [llength $sram_activity]

# Annotation: every pin from the simulation, or an SRAM pin from its net.
# The pins set above count under the origin input, not saif.
report_activity_annotation -report_unannotated > $out_dir/annotation.rpt
set counts [dict create saif 0 unannotated 0]
set handle [open $out_dir/annotation.rpt]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\w+)\s+(\d+)\s*$} $line - origin count]} {
        dict set counts $origin $count
    }
}
close $handle
set annotated [dict get $counts saif]
set unannotated [dict get $counts unannotated]
set given [expr {[tcl::mathop::+ {*}[dict values $counts]] - $annotated - $unannotated}]
puts "power_breakdown: $annotated pins annotated by $saif, $sram_filled SRAM pins from their nets, $unannotated unannotated"
if {$annotated == 0} {
    error "power_breakdown: nothing in $saif matches the design under $scope"
}
if {$unannotated > 0 || $sram_filled != $sram_pins || $given != $sram_filled} {
    error "power_breakdown: $unannotated pins without activity (limit 0), [expr {$sram_pins - $sram_filled}] SRAM pins not given any, see $out_dir/annotation.rpt"
}

report_power -digits 6 > $out_dir/power.rpt

# Instances with a Liberty cell and signal pins, which leaves out the fillers
set cells {}
foreach inst [get_cells *] {
    if {[get_lib_cells -quiet -of_objects $inst] ne "" && [get_pins -quiet -of_objects $inst] ne ""} {
        lappend cells $inst
    }
}
report_power -instances $cells -digits 6 > $out_dir/instances.rpt

set masters [dict create]
foreach inst $cells {
    dict set masters [string map {\\ ""} [get_full_name $inst]] [get_property $inst ref_name]
}
set handle [open $out_dir/instances.rpt]
set fp [open $out_dir/instances.tsv w]
puts $fp "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 5 || ![string is double -strict [lindex $words 0]]} continue
    lassign $words internal switching leakage total name
    set name [string map {\\ ""} $name]
    if {![dict exists $masters $name]} {
        error "power_breakdown: unknown instance $name in $out_dir/instances.rpt"
    }
    puts $fp [join [list $name [dict get $masters $name] $internal $switching $leakage $total] \t]
    incr rows
}
close $handle
close $fp
if {$rows != [llength $cells]} {
    error "power_breakdown: $rows rows for [llength $cells] instances in $out_dir/instances.rpt"
}

set fp [open $out_dir/masters.tsv w]
puts $fp "master\tkind"
# A register has a register clock pin. The clock gate is the only other
# cell with a clock pin.
foreach lib_cell [lsort -unique [dict values $masters]] {
    set object [get_lib_cells */$lib_cell]
    set register_clock 0
    set clock 0
    foreach lib_pin [get_lib_pins -of_objects $object] {
        set register_clock [expr {$register_clock || [get_property $lib_pin is_register_clock]}]
        set clock [expr {$clock || [get_property $lib_pin is_clock]}]
    }
    if {[get_property $object is_memory]} {
        set kind memory
    } elseif {$register_clock} {
        set kind register
    } elseif {$clock} {
        set kind clock_gate
    } elseif {[get_property $object is_buffer]} {
        set kind buffer
    } elseif {[get_property $object is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    puts $fp "$lib_cell\t$kind"
}
close $fp

set clock_pins {}
foreach lib_cell [lsort -unique [dict values $masters]] {
    foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */$lib_cell]] {
        if {[get_property $lib_pin is_clock]} {
            lappend clock_pins $lib_cell/[get_property $lib_pin name]
        }
    }
}

set fp [open $out_dir/pins.tsv w]
puts $fp "instance\tpin\tdirection\tclock\tnet"
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $masters $name]} continue
    set master [dict get $masters $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pin_name [[$iterm getMTerm] getName]
        set clock [expr {"$master/$pin_name" in $clock_pins}]
        set direction [string tolower [$iterm getIoType]]
        puts $fp [join [list $name $pin_name $direction $clock [string map {\\ ""} [$net getName]]] \t]
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$bterm getIoType]]
    puts $fp [join [list "" [$bterm getName] $direction 0 [[$bterm getNet] getName]] \t]
}
close $fp
