# Fault for check-clock-balance-fault: the placed design's clock tree built by
# laypnr with -no_insertion_delay, which balances every sink to the clock
# gates' inputs and leaves out the gates' own delay

source flow/load.tcl
read_db $::env(FAULT_IN)
set ::env(SIGNOFF_MODE) impl
set_mode impl
read_sdc constraints/iqc.sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none {*}$cts_options -no_insertion_delay
write_def $::env(FAULT_DEF)
