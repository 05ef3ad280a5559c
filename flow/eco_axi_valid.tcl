# ------------------------------------------------------------------------------
# eco_axi_valid.tcl  AXI request VALID cut by the raw core reset
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set base_dir $::env(ECO_BASE_DIR)
read_corner_libraries {slow fast}
read_db $base_dir/final.odb
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set ::stage_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $run_dir/reports

proc um {value} {
    expr {double($value) / $::dbu}
}

# Pins and places of each signal net, to find the nets that the change
# touches
proc net_pins {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

set old_pins [net_pins]
set old_places {}
foreach inst [$block getInsts] {
    dict set old_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# The first spare of a cluster with a master of the pattern whose outputs
# are still open. Its inputs leave the tie net as they are taken.
set used {}
proc take_spare {cluster pattern} {
    set block [ord::get_db_block]
    for {set index 0} {$index < 100} {incr index} {
        set name [format "spare_%s_%02d" $cluster $index]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        if {$name in $::used || ![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        lappend ::used $name
        return $inst
    }
    error "eco: no free spare $pattern in cluster $cluster"
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# ------------------------------------------------------------------------------
# Reset route
# ------------------------------------------------------------------------------
# From the rst_core_n port net, beside the pin, north through the SLVT
# buffers of route_01 to route_04, then west through route_05 and route_06
# to the read request gate, and east through an SLVT buffer of the write
# cluster to its two gates.
set reset_port [$block findBTerm rst_core_n]
if {$reset_port eq "NULL"} {
    error "eco: no port rst_core_n"
}
set net [$reset_port getNet]
set index 0
foreach cluster {route_01 route_02 route_03 route_04} {
    set buffer [take_spare $cluster BUFx4_ASAP7_75t_SL]
    [$buffer findITerm A] connect $net
    set net [new_net eco6_reset_[incr index]]
    [$buffer findITerm Y] connect $net
}
set north $net
foreach cluster {route_05 route_06} {
    set buffer [take_spare $cluster BUFx4_ASAP7_75t_SL]
    [$buffer findITerm A] connect $net
    set net [new_net eco6_reset_[incr index]]
    [$buffer findITerm Y] connect $net
}
set west $net
set buffer [take_spare axi_write BUFx4_ASAP7_75t_SL]
[$buffer findITerm A] connect $north
set east [new_net eco6_reset_east]
[$buffer findITerm Y] connect $east

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------
# Each gate stands ahead of its port's output buffer, so that the port keeps
# a buffer between it and the logic: the gate takes the buffer's input net,
# which the VALID register also drives into the master's own logic, and
# drives the buffer's input.
set gates {}
foreach {port cluster reset} [list axi_arvalid axi_read $west axi_awvalid axi_write $east axi_wvalid axi_write $east] {
    set port_net [[$block findBTerm $port] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        error "eco: port $port is not driven by a buffer"
    }
    set buffer_input [$buffer findITerm A]
    set valid [$buffer_input getNet]
    set gate [take_spare $cluster AND2x2_ASAP7_75t_SL]
    set gated [new_net eco6_${port}_gated]
    $buffer_input disconnect
    [$gate findITerm A] connect $valid
    [$gate findITerm B] connect $reset
    [$gate findITerm Y] connect $gated
    $buffer_input connect $gated
    lappend gates $port [$gate getName]
    puts "eco: $port gated by [$gate getName] ahead of [$buffer getName]"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# No cell is added, moved or changed. Every net whose pins changed loses its
# wire and is routed again; the tie nets that lost the used spares' inputs
# are among them.
set new_pins [net_pins]
set rerouted {}
dict for {name pins} $new_pins {
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $run_dir/reports/eco_drc.rpt \
    -verbose 1

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_places $name] || [dict get $old_places $name] ne \
            [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        lappend changed $name
    }
}
if {[llength $changed] || [$block getInsts] eq ""} {
    error "eco: base layers changed at [lrange $changed 0 9]"
}
set record [open $run_dir/reports/eco_changes.txt w]
foreach {label names} [list spares_used $used rerouted $rerouted] {
    puts $record "$label [llength $names]"
    foreach name [lsort $names] {
        puts $record "  $name"
    }
}
close $record
puts [exec cat $run_dir/reports/eco_changes.txt]

save_stage 10_eco
