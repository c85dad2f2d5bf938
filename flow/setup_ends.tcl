# Setup slack of every endpoint, one line each, for the guard band measurement

proc write_setup_ends {file} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set handle [open $file w]
    puts $handle "endpoint\tslack_ns"
    foreach path $paths {
        puts $handle [format "%s\t%.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $handle
}
