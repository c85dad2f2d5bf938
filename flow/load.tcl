# Libraries and design for every layout stage

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
# Sheet resistances as the LEF gives them: the flow's RC settings overwrite
# them in the database, while drop analysis wants the kit's values
set lef_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        dict set lef_resistance [$layer getName] [$layer getResistance]
    }
}
define_corners {*}[dict keys $corner_libs]
dict for {name libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $name $lib
    }
}

# Options and steps of one tool, where the flow's tool file gives them
set cts_options {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
