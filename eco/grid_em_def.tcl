# Grid ECO applied to a routed DEF, for the checks that read DEF

source [file join [file dirname [info script]] .. flow load.tcl]
read_def $::env(GRID_EM_DEF_IN)
source [file join [file dirname [info script]] grid_em.tcl]
write_def $::env(GRID_EM_DEF_OUT)
