# IQC timing constraints, one file for every mode

# Mode: func or shift for sign-off. The layout flow uses impl, where scan_en and
# test_mode stay free so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift impl}} {
    error "iqc.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    set core_period 40.0
    set bus_period 40.0
} else {
    set core_period 6.667
    set bus_period 20.0
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
# Clock edges stay under 0.25 ns. A register's clock-to-output then lies
# within 0.06 ns of its value at a 0.1 ns edge.
set_max_transition -clock_path 0.25 [get_clocks clk]

# Bus clock
create_clock -name pclk -period $bus_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
set_max_transition -clock_path 0.25 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
    # Functional mode: scan shift is off and the reset synchronizers are in use.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the reset bypass and clock gate overrides are off.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: resets come straight from the pins and clock gates are open.
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# Data edges stay under 0.5 ns. Slower edges lengthen setup and the next
# gate's delay, and the paths that had them lost the most slack between the
# estimates and sign-off.
set_max_transition 0.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival pclk]

# Decimators, west
set dec_inputs [get_ports {dec_valid[*] dec_i[*] dec_q[*]}]
set_input_delay {*}$core_clock -max 3.3 $dec_inputs
set_input_delay {*}$core_clock -min 0.0 $dec_inputs

# FFT buffers, east
set fft_outputs [get_ports {fft_valid[*] fft_i[*] fft_q[*]}]
set_output_delay {*}$core_clock -max 2.9 $fft_outputs
set_output_delay {*}$core_clock -min 0.0 $fft_outputs

# Symbol memory, north
set sym_inputs [get_ports {sym_valid sym_data[*]}]
set sym_outputs [get_ports {sym_req_valid sym_req_branch[*] sym_req_data[*]}]
set_input_delay {*}$core_clock -max 4.0 $sym_inputs
set_input_delay {*}$core_clock -min 0.0 $sym_inputs
set_output_delay {*}$core_clock -max 4.0 $sym_outputs
set_output_delay {*}$core_clock -min 0.0 $sym_outputs

# Pilot tracker, south
set trk_inputs [get_ports {trk_valid trk_good trk_offset[*]}]
set_input_delay {*}$core_clock -max 4.0 $trk_inputs
set_input_delay {*}$core_clock -min 0.0 $trk_inputs

# APB, south
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$bus_clock -max 9.0 $apb_inputs
set_input_delay {*}$bus_clock -min 0.0 $apb_inputs
set_output_delay {*}$bus_clock -max 9.0 $apb_outputs
set_output_delay {*}$bus_clock -min 0.0 $apb_outputs

# Scan chains: chains 0 to 6 shift on clk, chain 7 holds the bus clock's registers
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.25 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$bus_clock -max [expr {0.25 * $bus_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_clock -max [expr {0.25 * $bus_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[7]}]

# Scan enable in the layout flow. It settles over many slow shift cycles, so
# only its hold paths matter here, and its setup delay is left at zero.
if {$mode eq "impl"} {
    set_input_delay {*}$core_clock -max 0.0 [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
    set_input_delay {*}$bus_clock -max 0.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$bus_clock -min 0.0 -add_delay [get_ports scan_en]
}

# Crossings between clk and pclk
# Configuration words cross held still under a four-phase request and acknowledge
# handshake with two-flop synchronizers, so each path only needs a bound of one
# core period.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The held words change only while the handshake is idle and the bus side is
# out of reset, so no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status and read data come back the same way, held still under the handshake.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Held still under the handshake, so no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Reset pins
set reset_pins [get_ports {rst_n presetn}]
if {$mode eq "shift"} {
    # Shift mode bypasses the synchronizers, so the tester drives the reset
    # pins on the shift clocks and they reach registers of both domains.
    set_input_delay {*}$core_clock -max 1.0 $reset_pins
    set_input_delay {*}$core_clock -min 0.0 $reset_pins
    set_input_delay {*}$bus_clock -max 1.0 -add_delay $reset_pins
    set_input_delay {*}$bus_clock -min 0.0 -add_delay $reset_pins
} else {
    # rst_n and presetn assert asynchronously and are released through a reset
    # synchronizer in each domain, so their paths are bounded, not clocked.
    set_max_delay 6.667 -ignore_clock_latency -from $reset_pins
    # A reset pin has no hold relation to either clock.
    set_false_path -hold -from $reset_pins
}
if {$mode eq "impl"} {
    # test_mode changes only between test sessions, with both clocks stopped.
    set_max_delay 6.667 -ignore_clock_latency -from [get_ports test_mode]
    # test_mode has no hold relation to either clock.
    set_false_path -hold -from [get_ports test_mode]
}
