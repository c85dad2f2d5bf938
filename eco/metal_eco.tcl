# Release 1.2 on release 1.1's routed layout, in metal only: ADAPT_EN resets
# to 0 in its three registers, and ID's revision byte reads 2. No cell is
# added, removed, moved or resized. Spare cells and cells that the change
# frees are reconnected, the touched nets are routed again, and every other
# wire is left to the router's incremental mode.

source [file join [file dirname [info script]] .. flow load.tcl]
set out_dir $::env(ECO_OUT)

read_db $::env(ECO_IN)
set ::env(SIGNOFF_MODE) impl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment Metal3-Metal4 $route_adjustment_middle

set block [ord::get_db_block]
set changes [open $out_dir/changes.txt w]
set touched_nets {}

# Names as synthesis wrote them; the database keeps brackets escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    global block
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Every edit states what it expects to find, so that the script stops on any
# other database than release 1.1's
proc expect_master {inst_name master} {
    set found [[[find_inst $inst_name] getMaster] getName]
    if {$found ne $master} {
        error "eco: $inst_name is $found, expected $master"
    }
}

proc net_at {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

proc expect_net {inst_name pin net_name} {
    set found [net_at $inst_name $pin]
    if {$found ne [[find_net $net_name] getName]} {
        error "eco: $inst_name/$pin is on '$found', expected $net_name"
    }
}

# Wire length of a net, for the record of what the change adds
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    return [$wire getLength]
}

set before_length [dict create]
proc move_pin {inst_name pin net_name reason} {
    global changes touched_nets before_length
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    set new [find_net $net_name]
    foreach net [list $old $new] {
        if {$net ne "NULL" && ![dict exists $before_length [$net getName]]} {
            dict set before_length [$net getName] [wire_length $net]
        }
    }
    # A spare and its tie nets are kept from repair; the spare becomes logic
    # of the block, while the tie nets stay kept once the pin has moved
    set inst [find_inst $inst_name]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
    set kept {}
    foreach net [list $old $new] {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept $net
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched_nets $old
    }
    $iterm connect $new
    lappend touched_nets $new
    foreach net $kept {
        $net setDoNotTouch 1
    }
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    puts $changes [format "pin %s/%s %s -> %s: %s" $inst_name $pin $old_name [$new getName] $reason]
}

# A spare is used only while every one of its inputs is still on a tie net
proc expect_unused_spare {inst_name master} {
    expect_master $inst_name $master
    foreach iterm [[find_inst $inst_name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isOutputSignal]} {
            error "eco: spare $inst_name drives [$net getName]"
        }
        if {![string match spare_*_low_* [$net getName]]} {
            error "eco: spare $inst_name input [$iterm getMTerm] is on [$net getName]"
        }
    }
}

# The nearest spare of a master whose inputs are all still tied, to the
# instance that it will drive
proc nearest_spare {master near_inst} {
    global block
    lassign [[find_inst $near_inst] getLocation] x y
    set best ""
    set best_distance Inf
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master} continue
        if {[catch {expect_unused_spare [$inst getName] $master}]} continue
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best [$inst getName]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no unused $master spare"
    }
    return $best
}

proc new_net {name} {
    global block changes
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    puts $changes "net $name: new"
    return $net
}

global_route -start_incremental

# ADAPT_EN, 1.1's structure: each of its three registers keeps the complement
# of the enable in a reset-low scan flop, so that it reads 1 from reset. The
# bus side's committed bit and the core's copy load the inverse of the held
# vector's bit through one inverter, and the committed bit's readers and the
# tap update take the complement. Each register now keeps the enable itself
# and resets to 0: its data input takes the true value, and a reader that
# wants the complement gets an inverter. Scan inputs stay on the flops'
# outputs, so every chain shifts as in 1.1.
set held_bit u_cdc.held_cfg[228]
set committed_bit {u_apb.committed[228]$_DFF_PP1_}
set core_bit {u_cdc.cfg[228]$_DFF_PP1_}
set slot_bit {u_wlc.adapt_en_slot$_DFF_PP1_}
set held_inverter _53085_
set committed_not [net_at $committed_bit Q]
set slot_not [net_at $slot_bit Q]

foreach register [list $committed_bit $core_bit $slot_bit] {
    expect_master $register sg13g2_sdfrbpq_1
}
expect_master $held_inverter sg13g2_inv_1
expect_net $held_inverter A $held_bit
set inverted_held [net_at $held_inverter Y]
expect_net $committed_bit D $inverted_held
expect_net $core_bit D $inverted_held
set committed_readers {_52701_ A _53980_ A1}
foreach {inst pin} $committed_readers {
    expect_net $inst $pin $committed_not
}
set slot_reader {_67725_ B}
expect_net {*}$slot_reader $slot_not

# Both loads of the held bit take it as it is
move_pin $committed_bit D $held_bit "committed ADAPT_EN keeps the enable, reset 0"
move_pin $core_bit D $held_bit "core's ADAPT_EN keeps the enable, reset 0"

# The freed inverter, beside the committed bit, gives its readers the
# complement
move_pin $held_inverter A $committed_not "freed inverter now inverts the committed bit"
foreach {inst pin} $committed_readers {
    move_pin $inst $pin $inverted_held "reader of the committed bit takes the complement as in 1.1"
}

# The tap update's slot copy takes the core's copy through its hold buffer,
# both now true; its reader gets a spare inverter
set slot_spare [nearest_spare sg13g2_inv_1 [lindex $slot_reader 0]]
new_net eco_adapt_en_slot_n
move_pin $slot_spare A $slot_not "spare inverter on the slot copy"
move_pin $slot_spare Y eco_adapt_en_slot_n "spare inverter output"
move_pin {*}$slot_reader eco_adapt_en_slot_n "tap update takes the complement as in 1.1"

# ID, 1.1's structure: each read data bit's register loads
# (local_enable & local_data) | (core_enable & core_data) from an a22oi and
# an inverter. The revision byte goes from 1 to 2, so at index 0 bit 0 of
# the local data is forced to 0 and bit 1 to 1. Net _19169_ is the decode of
# index 0 (apb_addr[11:2] all zero) that the local read multiplexer already
# has. A spare multiplexer sits on each bit's local data: its tied A1 gives 0
# for bit 0, and bit 1 selects the decode itself.
set index_zero _19169_
expect_master _52807_ sg13g2_nor2_1
expect_net _52807_ Y $index_zero
set bit0_gate _52697_
set bit1_gate _52715_
expect_master $bit0_gate sg13g2_a22oi_1
expect_master $bit1_gate sg13g2_a22oi_1
set bit0_local [net_at $bit0_gate A2]
set bit1_local [net_at $bit1_gate A1]
set bit0_register {u_apb.apb_rdata[0]$_DFF_PP0_}
set bit1_register {u_apb.apb_rdata[1]$_DFF_PP0_}
expect_net $bit0_register D [net_at _52698_ Y]
expect_net _52698_ A [net_at $bit0_gate Y]
expect_net $bit1_register D [net_at _52716_ Y]
expect_net _52716_ A [net_at $bit1_gate Y]

set bit0_spare [nearest_spare sg13g2_mux2_1 $bit0_gate]

new_net eco_id_bit0
move_pin $bit0_spare A0 $bit0_local "ID bit 0: local data"
move_pin $bit0_spare S $index_zero "ID bit 0: index 0 selects the tied A1"
move_pin $bit0_spare X eco_id_bit0 "ID bit 0: multiplexer output"
move_pin $bit0_gate A2 eco_id_bit0 "read data bit 0 takes the changed local data"

set bit1_spare [nearest_spare sg13g2_mux2_1 $bit1_gate]
new_net eco_id_bit1
move_pin $bit1_spare A0 $bit1_local "ID bit 1: local data"
move_pin $bit1_spare A1 $index_zero "ID bit 1: index 0 gives 1"
move_pin $bit1_spare S $index_zero "ID bit 1: index 0 selects A1"
move_pin $bit1_spare X eco_id_bit1 "ID bit 1: multiplexer output"
move_pin $bit1_gate A1 eco_id_bit1 "read data bit 1 takes the changed local data"

foreach spare [list $slot_spare $bit0_spare $bit1_spare] {
    puts $changes [format "spare %s %s" $spare [[[find_inst $spare] getMaster] getName]]
}
# Power grid addition in metal, where a script for it is given. Its new
# shapes go into the record by net, layer and kind.
set length [dict create]
proc supply_shapes {} {
    global block
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                lappend shapes $shape
            }
        }
    }
    return $shapes
}
if {[info exists ::env(ECO_GRID_SCRIPT)] && $::env(ECO_GRID_SCRIPT) ne ""} {
    array set old_shape {}
    foreach shape [supply_shapes] {
        set old_shape($shape) 1
    }
    source $::env(ECO_GRID_SCRIPT)
    set added [dict create]
    set dbu [$block getDefUnits]
    foreach shape [supply_shapes] {
        if {[info exists old_shape($shape)]} continue
        set net [[[$shape getSWire] getNet] getName]
        if {[$shape isVia]} {
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            dict incr added "$net [[$via getBottomLayer] getName]-[[$via getTopLayer] getName] via"
            continue
        }
        set key "$net [[$shape getTechLayer] getName] [string tolower [$shape getWireShapeType]]"
        dict incr added $key
        dict incr length $key [expr {max([$shape getDX], [$shape getDY])}]
    }
    dict for {key count} $added {
        set um [expr {[dict exists $length $key] ? double([dict get $length $key]) / $dbu : 0}]
        puts $changes [format "supply %s %d %.2f" $key $count $um]
    }
}
close $changes

# Reroute the touched nets only
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $out_dir/eco.congestion.rpt
detailed_route -output_drc $out_dir/eco.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
global_connect
check_antennas -report_file $out_dir/eco.antenna.rpt

# Record: every touched net with its wire before and after
set dbu [$block getDefUnits]
set record [open $out_dir/nets.txt w]
foreach net $touched_nets {
    set name [$net getName]
    set before [dict get $before_length $name]
    puts $record [format "%s %.2f %.2f" $name [expr {double($before) / $dbu}] [expr {double([wire_length $net]) / $dbu}]]
}
close $record

write_db $out_dir/eco12.odb
write_def $out_dir/eco12.def
write_verilog $out_dir/eco12.v
