# Static drop of both rails on a placed layout, fed along the TopMetal1 pins as
# sign-off feeds a block. Activity 0.2 on inputs at the slow corner is harsher
# than the workload at the typical corner. Called from report.tcl, and from
# power_em_vectorless.tcl with the chip grid's crossings as the feed and the
# segment currents written out.

proc tm1_sources {net_name file volts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $file w]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
            for {set y [expr {[$shape yMin] / double($dbu) + 1}]} {$y < [$shape yMax] / double($dbu)} {set y [expr {$y + 10}]} {
                puts $handle [format "%.3f, %.3f, 2, %.3f" $x $y $volts]
            }
        }
    }
    close $handle
}

# Feed points of one net from sign-off's list, lines such as
# ["TopMetal1", 58.080, 25.000] under sources.VDD
proc crossing_sources {net_name toml file volts} {
    set handle [open $toml]
    set net ""
    set points 0
    set out [open $file w]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*sources\.(\w+)\s*=} $line - name]} {
            set net $name
        }
        if {$net eq $net_name && [regexp {\[\s*"TopMetal1"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line - x y]} {
            puts $out [format "%.3f, %.3f, 2, %.3f" $x $y $volts]
            incr points
        }
    }
    close $handle
    close $out
    if {$points == 0} {
        error "ir_estimate: $toml has no TopMetal1 sources of $net_name"
    }
    return $points
}

foreach {name resistance} $lef_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $resistance
}

set_power_activity -input -activity 0.2
set_power_activity -input_port clk -activity 2
set_power_activity -input_port pclk -activity 2
report_power -corner slow > $out_dir/$stage.power.rpt
set supply 1.08
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net volts} [list VDD $supply VSS 0.0] {
    set sources $out_dir/$stage.[string tolower $net]_sources.csv
    if {[info exists ir_sources]} {
        crossing_sources $net $ir_sources $sources $volts
    } else {
        tm1_sources $net $sources $volts
    }
}
set fp [open $out_dir/$stage.summary.txt a]
foreach net {VDD VSS} {
    set sources $out_dir/$stage.[string tolower $net]_sources.csv
    set em_options {}
    if {[info exists ir_em_dir]} {
        set em_options [list -enable_em -em_outfile $ir_em_dir/$net.current.csv]
    }
    analyze_power_grid -net $net -corner slow -vsrc $sources -voltage_file $out_dir/$stage.[string tolower $net]_voltage.csv {*}$em_options
    set worst 0.0
    set handle [open $out_dir/$stage.[string tolower $net]_voltage.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $handle
    puts $fp [format "ir_drop_%s_pct %.2f" [string tolower $net] [expr {100.0 * $worst / $supply}]]
}
close $fp
