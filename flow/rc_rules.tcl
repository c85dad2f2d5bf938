# Extraction rules of an RC corner. Each table row holds a distance, two
# capacitances and a resistance; under RESOVER the first two are distances.
proc write_scaled_rules {from to factors} {
    set c [dict get $factors capacitance]
    set r [dict get $factors resistance]
    set in [open $from]
    set out [open $to w]
    set kind ""
    foreach line [split [string trimright [read $in] \n] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "Metal"} {
            set kind [lindex $words 2]
        } elseif {[llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
            lassign $words a b d e
            if {$kind ne "RESOVER"} {
                set b [expr {$b * $c}]
            }
            set line [format "%s %.6g %.6g %.6g" $a $b [expr {$d * $c}] [expr {$e * $r}]]
        }
        puts $out $line
    }
    close $in
    close $out
}
