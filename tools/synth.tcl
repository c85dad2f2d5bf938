# Synthesis of the iqc block with gatesyn
# Usage: gatesyn tools/synth.tcl OUT_DIR THREADS RTL_FILES...

lassign $argv out_dir threads
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# Libraries: cells first, since the first file sets the time unit
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops come in after the floorplan, clock gates only where the RTL instantiates them,
# and the latches are lockups for scan alone.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# Registers keep their RTL names and polarity, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# The area breakdown keeps the units apart, so that each cell has a unit
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
    set_keep_hierarchy $::env(SYNTH_KEEP_UNITS)
}

# Trial synthesis sets the number of image taps
set parameters {}
if {[info exists ::env(SYNTH_TAPS)]} {
    lappend parameters -G TAPS=$::env(SYNTH_TAPS)
}

read_slang -top iqc {*}$parameters {*}$rtl_files
link_design iqc

# Constraints of the layout flow: scan enable and test mode free
set ::env(SIGNOFF_MODE) impl
read_sdc -read_dir /opt/signoff constraints/iqc.sdc

# Maximum effort also builds at high and medium and keeps the best: about 4%
# fewer cells than medium at this size, for five minutes instead of a quarter
# of one. The inner stages guide the equivalence check and leave the netlist
# as it is.
synthesize -effort max -stages $out_dir/stages

write_netlist $out_dir/iqc.v
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_design_area
