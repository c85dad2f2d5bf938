# Reads one corner's hand-off views back: the abstract and the timing model
# must load without errors and carry the netlist's ports, and the model's
# clock-to-output of an FFT output and setup of a decimator input are printed.
# openroad -no_init -exit checks/views.tcl with CHECK_VIEWS (the views folder)
# and CHECK_CORNER (slow or fast). Exits 1 on a missing or extra pin.

source [file join [file dirname [info script]] .. flow settings.tcl]
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)

read_lef $tech_lef
read_lef $views/iqc.lef
read_liberty $views/iqc_$corner.lib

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

# Pins of the abstract, supplies apart
set lef_bits {}
set supplies {}
set master [[ord::get_db] findMaster iqc]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "[$mterm getName] [llength [[lindex [$mterm getMPins] 0] getGeometry]]"
    } else {
        lappend lef_bits [$mterm getName]
    }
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

set failures 0
foreach {view bits} [list lef $lef_bits liberty $lib_bits] {
    set missing [lmap bit $netlist_bits {expr {$bit in $bits ? [continue] : $bit}}]
    set extra [lmap bit $bits {expr {$bit in $netlist_bits ? [continue] : $bit}}]
    puts [format "check_views: %s %s %d pins, netlist %d ports, %d missing, %d extra" \
        $corner $view [llength $bits] [llength $netlist_bits] [llength $missing] [llength $extra]]
    if {[llength $missing] || [llength $extra]} {
        puts "check_views: FAIL $view missing {[lrange $missing 0 9]} extra {[lrange $extra 0 9]}"
        incr failures
    }
}
puts "check_views: $corner lef supplies $supplies"
if {[llength $supplies] != 2} {
    incr failures
}

# Propagated clocks, as at the top, so that the arcs keep the block's
# insertion delay; with ideal clocks the timer takes it out
set period 7.30
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_transition 0.1 [all_inputs]
set_load 0.010 [all_outputs]
set fft_port {fft_i[0]}
set dec_port {dec_i[0]}
set_output_delay 0.0 -clock clk [get_ports $fft_port]
set_input_delay 0.0 -clock clk [get_ports $dec_port]

# With no delay at the ports and no uncertainty, the slacks give the model's
# arcs directly
set late [get_property [find_timing_paths -path_delay max -to [get_ports $fft_port]] slack]
set early [get_property [find_timing_paths -path_delay min -to [get_ports $fft_port]] slack]
puts [format "check_views: %s clock_to_output %s late %.3f early %.3f ns" $corner $fft_port [expr {$period - $late}] $early]
set setup [get_property [find_timing_paths -path_delay max -from [get_ports $dec_port]] slack]
set hold [get_property [find_timing_paths -path_delay min -from [get_ports $dec_port]] slack]
puts [format "check_views: %s setup %s %.3f hold %.3f ns" $corner $dec_port [expr {$period - $setup}] [expr {-$hold}]]
report_checks -path_delay max -to [get_ports $fft_port] -digits 3
report_checks -path_delay max -from [get_ports $dec_port] -digits 3

if {$failures} {
    puts "check_views: $corner FAIL"
    exit 1
}
puts "check_views: $corner PASS"
