# Hand-off views of the routed block. VIEWS_PART chooses one part a session:
# layout (abstract and parasitics), slow or fast (that corner's timing model),
# or func or shift (that mode's constraints).

source [file join [file dirname [info script]] settings.tcl]
set part $::env(VIEWS_PART)
set out_dir $::env(VIEWS_OUT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

# Only one corner's libraries: with several loaded, the fast model takes the
# slow corner's clock-to-output
set corner [expr {$part eq "fast" ? "fast" : "slow"}]
if {$part ne "layout"} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}
read_def $::env(VIEWS_DEF)

# The writers name the cell after the layout's top. The hand-off views carry
# the view cell's name in its place, in the lines that name the cell itself.
set design [[ord::get_db_block] getName]
proc rename_line {line} {
    global design view_cell
    regsub "^(MACRO|END|  FOREIGN|current_design) ${design}( |\$)" $line "\\1 $view_cell\\2" line
    regsub "^\\*DESIGN \"${design}\"\$" $line "*DESIGN \"$view_cell\"" line
    return $line
}

# Copies a written view whose header names the cell once, with the view
# cell's name in that line
proc copy_renamed {from to} {
    set in [open $from]
    set out [open $to w]
    set renamed 0
    while {!$renamed && [gets $in line] >= 0} {
        set text [rename_line $line]
        set renamed [expr {$text ne $line}]
        puts $out $text
    }
    fcopy $in $out
    close $in
    close $out
    if {!$renamed} {
        error "views: $from does not name the cell $::design"
    }
    file delete $from
}

source [file join [file dirname [info script]] rc_rules.tcl]

# Abstract and parasitics
if {$part eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/abstract.lef
    # TopMetal1 holds only the supply straps, which are pins. Over them an
    # obstruction would turn the top's vias onto the straps into shorts.
    set in [open $out_dir/abstract.lef]
    set out [open $out_dir/$view_cell.lef w]
    set in_obs 0
    set skip 0
    set renamed 0
    foreach line [split [string trimright [read $in] \n] \n] {
        if {[regexp {^\s*OBS} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
            set skip [expr {$layer eq "TopMetal1"}]
        } elseif {[regexp {^\s*END} $line]} {
            set in_obs 0
            set skip 0
        }
        if {!$skip} {
            set text [rename_line $line]
            incr renamed [expr {$text ne $line}]
            puts $out $text
        }
    }
    close $in
    close $out
    if {$renamed != 3} {
        error "views: $renamed lines of the abstract renamed, expected MACRO, FOREIGN and END"
    }
    foreach name {slow fast} {
        set rules $out_dir/rcx_$name.rules
        write_scaled_rules $rcx_rules $rules [dict get $view_rc_factors $name]
        extract_parasitics -ext_model_file $rules
        write_spef $out_dir/written_$name.spef
        copy_renamed $out_dir/written_$name.spef $out_dir/${view_cell}_$name.spef
    }
    exit
}

set ::clock_tree_built 1
read_spef $out_dir/${view_cell}_$corner.spef

# Constraints of one mode, as the integrator reads them
if {$part in {func shift}} {
    set ::SIGNOFF_MODE $part
    read_sdc $::env(VIEWS_SDC)
    write_sdc -no_timestamp $out_dir/written_$part.sdc
    copy_renamed $out_dir/written_$part.sdc $out_dir/${view_cell}_$part.sdc
    exit
}

# Timing model in functional mode. The ports' driving cell would be counted
# into every arc of the model, so the constraints are read without it.
set model_sdc $out_dir/model_$corner.sdc
set in [open $::env(VIEWS_SDC)]
set out [open $model_sdc w]
foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $out $line
    }
}
close $in
close $out
set ::SIGNOFF_MODE func
read_sdc $model_sdc
# An output load set after the parasitics is timed wrongly until they are read again
read_spef $out_dir/${view_cell}_$corner.spef
report_checks -path_delay max -format end -group_path_count 1 > $out_dir/model_$corner.setup.rpt

# The model writer puts the derates into the check arcs only, so the delay
# arcs are scaled after it. A model that fails to scale is not left behind.
file delete $out_dir/${view_cell}_$corner.lib
write_timing_model -library_name ${view_cell}_$corner -cell_name $view_cell $out_dir/model_$corner.lib
exec python3 [file join [file dirname [info script]] derate_model.py] --sdc $model_sdc \
    $out_dir/model_$corner.lib $out_dir/${view_cell}_$corner.lib >@ stdout 2>@ stderr
