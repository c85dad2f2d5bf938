# Flow settings, by stage

# Kit views: the layout uses the copies in the flow's IHP SG13G2 platform,
# which sign-off reads too (its technology LEF names other via rules than the
# kit's own)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
# Two corners: setup at the slow one, hold at both
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_fast_corner fast_1p32V_m55C
set corner_libs {}
foreach {name corner} $corners {
    dict set corner_libs $name [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
}
set sram_lefs {}
foreach master $sram_masters {
    dict lappend corner_libs slow $platform_dir/lib/${master}_slow_1p08V_125C.lib
    dict lappend corner_libs fast $platform_dir/lib/${master}_$sram_fast_corner.lib
    lappend sram_lefs $platform_dir/lef/$master.lef
}
set rc_script $platform_dir/setRC.tcl
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set site CoreSite

# Cells the layout may not add
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_antennanp}

# Floorplan
# Release 3.0: the die's width over its height, from the LEF's SIZE
set start_utilization 0.46
set die_aspect 1.395
set aspect_limits {1.39 1.40}
set die_area_limit 2670375.0
set core_margin 10.0
# Core outline frozen with the 3.0 netlist at the 46% start (width and
# height, um), with the cell and SRAM area (um2) of that netlist. A later
# netlist keeps the core, and its start may rise to 48.3%, the growth to
# 42,000 cells after synthesis.
set frozen_core {1844.64 1311.66}
set frozen_netlist {643369.9 469760.6}
set utilization_limits {0.460 0.483}
set corr_master RM_IHPSG13_1P_256x48_c2_bm_bist
set history_master RM_IHPSG13_1P_256x64_c2_bm_bist
# Correlation SRAMs in two rows facing each other across the window's
# channel at the north edge: the gap between the SRAMs of one row, and the
# distance between the pin edges of the two rows. The gap's edges stand on
# the global router's gcell grid (7.2 um from the die's origin), and the
# lower row's pin edge 0.42 um under a gcell boundary, so that the gcells at
# the gap's corners and the channel's lowest gcell row keep all their tracks.
set corr_row_gap 259.2
set route_gcell 7.2
set corr_channel 160.64
# Most that the placer may fill of the lower row's gap, which carries the
# wires that cross the row. None: the gap has no rows either.
set corr_gap_density 0.0
# Bound on the half perimeter of the box round the four A_DIN pins of one
# write word bit: an SRAM width, the row gap and the channel with the pins'
# depth come to 1,016.7 um
set write_word_span_limit 1020.0
set macro_halo 10.0
set pin_side_keepout 20.0

# Routing layers
set signal_layers Metal2-Metal5
set route_adjustment 0.3
# Metal3 and Metal4 carry the SRAM read data into the middle of the die, where
# the first global routes overflowed single gcell edges by one track at 0.3,
# while detailed routing finished clean
set route_adjustment_middle 0.2
# Metal5 has no cell pins and is reached only by vias from Metal4, so
# detailed routing needs less of it kept free
set route_adjustment_top 0.15
set pin_layer_ew Metal3
set pin_layer_ns Metal4
# Clock nets that reach no register or SRAM clock pin: Metal3 to Metal5 at
# twice the spacing there, which keeps neighbours one track off the trunk
set clock_trunk_layers Metal3-Metal5
set clock_trunk_spacing {Metal1:Metal2 *1 Metal3:Metal5 *2 TopMetal1:TopMetal2 *1}

# Scan
set scan_chains 8
set bus_chain 7
set scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Power grid
# Core Metal5 straps and the bridges over the rails; the grid builder cannot
# fit the rails' stacks beside a Metal5 strap wider than 1 um
set metal5_width 1.0
# After placement, a stretch of rail between two stacks of its net that draws
# more than 0.2 mA at the vectorless estimate gets a stack midway. Stacks of
# one net stand 4.5 um apart along a rail, except in keep-outs.
set hot_stretch_um 4.5
set hot_stretch_ma 0.2

# Placement
set place_density 0.60
# Region of the window's update and the users of the read registers under
# the lower row's gap: how far it reaches beside the gap, and how full these
# cells leave it
set update_region_reach 70.0
set update_region_density 0.35
# A layout of the same netlist and scripts at another density, for the
# spread of the write path between layouts
if {[info exists ::env(FLOW_PLACE_DENSITY)] && $::env(FLOW_PLACE_DENSITY) ne ""} {
    set place_density $::env(FLOW_PLACE_DENSITY)
}
set hold_margin 0.1
# Data edges that the layout's repairs aim at, under the constraints' 0.5 ns:
# sign-off's extraction read 0.500 ns on one pin that the ECO stage's own
# read below the limit (layout d060 of release 3.0)
set repair_max_transition 0.45
# Setup slack that the repairs on placement estimates leave, at placement and
# after the tree. Nineteen in twenty of the tree stage's worst endpoints lose
# up to 0.10 ns to the estimate on global routes.
set place_setup_margin 0.10
# ECO: sign-off read the window's SRAM write 0.04 ns below the ECO's own
# timing at 6.667 ns (0.077 against 0.114 ns), and that path moves by up to
# 0.4 ns between layouts, so the ECO repairs setup to a wider margin
set eco_setup_margin 0.25

# Global routing
# Setup slack that the repair on global routes leaves. Nine in ten of its
# worst endpoints lose up to 0.15 ns from there to the routed layout at
# maximum RC, which the ECO stage reads first.
set global_setup_margin 0.15

# Clock tree
# Later clocks (ns at the slow corner) and the buffers that may give them.
# The correlation SRAMs take the tree's own clock: with the write word's pins
# within 0.9 mm, the write had 0.22 ns more setup than the read at the first
# tree of release 3.0 (+0.387 against +0.168 ns), and a later SRAM clock
# takes from the read what it gives the write. The incoming sample, the
# first-window flag and the leak setting reach the write data through its
# last multiplexer alone, and their paths through the adder have time to
# spare, so their clock comes later. The SRAMs' hold is then met without
# delay cells on the part of the write path that the late data shares.
set sram_clock_delay [dict create]
# Of these patterns only the registers that reach the write data are delayed
# (flow/write_path.tcl), which leaves the leak setting's delay line with its
# last stage alone.
set late_registers {u_window.w2_v\[* u_window.w2_first* u_window.leak_delay*}
set late_register_delay 0.40
set clock_delay_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_port_buffer sg13g2_buf_8

# Hand-off views
# Release 2.1 stays in use beside this one with the same pins and another
# outline, and its views name the cell iqc. These name it after the release,
# so that a chip flow that reads both sets cannot take one for the other. The
# RTL top, the final layout and the netlist that sign-off reads keep iqc.
set view_cell iqc_3_0

# Parasitics of the slow corner at max RC and of the fast corner at min RC.
# The kit's max and min rule sets for magic lie about 11% in capacitance and
# 17% in resistance from its nominal set, but that set reads over twice the
# capacitance of the flow's own nominal rules on this layout, so the flow's
# rules are scaled by the kit's spread instead.
set view_rc_factors {
    slow {capacitance 1.11 resistance 1.17}
    fast {capacitance 0.89 resistance 0.83}
}
