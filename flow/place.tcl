# Placement: timing-driven global placement, read registers and scan chains,
# port buffers, placement again, spare cells, design repair, setup repair and
# legal placement

source [file join [file dirname [info script]] load.tcl]
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOW_IN)/floorplan.odb
set ::env(SIGNOFF_MODE) impl
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# First placement, with the scan inputs still on their own outputs
global_placement -timing_driven -density $place_density

source [file join [file dirname [info script]] macro_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# A buffer at every port, the scan ports included now that they are wired
buffer_ports

# Placement again with the chains, then repair on estimated wires
global_placement -timing_driven -density $place_density -incremental
source [file join [file dirname [info script]] spares.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement
foreach flop $pinned {
    $flop setPlacementStatus PLACED
}

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] congestion.tcl]
