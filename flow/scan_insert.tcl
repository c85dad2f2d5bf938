# Scan flops in place of the plain ones, names and connections kept. Each scan
# input first reads the flop's own output, until the chains are stitched after
# global placement. Called from floorplan.tcl.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master_name]} continue
    set scan_master [$db findMaster [dict get $scan_masters $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan_q"]
        $output connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect [$output getNet]
    incr swapped
}
puts "scan: $swapped flops now scan flops"
