# Synthesis of one unit as top, for its own equivalence check
# Usage: gatesyn tools/synth_unit.tcl UNIT OUT_DIR THREADS EFFORT RTL_FILES...

lassign $argv unit out_dir threads effort
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# Libraries as in tools/synth.tcl
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# Registers keep their RTL names and polarity, so that the check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_slang -top $unit {*}$rtl_files
link_design $unit

# Core clock and APB clock, where the unit has them
foreach clock {clk pclk} period {6.667 20.0} {
    if {[llength [get_ports -quiet $clock]] > 0} {
        create_clock -name $clock -period $period [get_ports $clock]
    }
}

synthesize -effort $effort -stages $out_dir/stages

write_netlist $out_dir/$unit.v
report_cell_usage -flat > $out_dir/cells.rpt
