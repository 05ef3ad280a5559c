# ------------------------------------------------------------------------------
# eco_pixel_clock.tcl  Matched NAND pixel clock mux on the routed release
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
file mkdir $run_dir/reports

# ------------------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------------------
# Each new cell takes the master that the patched RTL names for it, as its
# synthesized netlist gives it.
proc synthesized_masters {netlist} {
    set masters {}
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(\S+)\s+\\(u_clocks\.u_pix(?:120|90)_tmux\.u_\w+|u_clocks\.u_pix_gfmux\.u_\w+)\s} \
                $line -> master name]} {
            dict set masters $name $master
        }
    }
    close $file
    return $masters
}
set eco_masters [synthesized_masters $::env(ECO_NETLIST)]

# The gate 0 enable is logic that synthesis maps freely. One strong NAND2
# beside the gate keeps its edges as sharp as the clock's, so that the gate's
# output slew, which the timer takes over both inputs, is the clock's.
set enable_master NAND2x2_ASAP7_75t_L

proc master_of {name} {
    if {![dict exists $::eco_masters $name]} {
        error "eco: the patched RTL's netlist has no cell $name"
    }
    dict get $::eco_masters $name
}

set test_selects {u_clocks.u_pix120_tmux u_clocks.u_pix90_tmux}
set mux          u_clocks.u_pix_gfmux

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------
proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the release database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# Creates a cell at a place and joins each pin to its net. A cell that
# takes the name of a removed one takes its place and orientation too, and
# the others start there and are legalized beside it.
proc add_cell {name master place connections} {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $db_master $name]
    lassign $place location orient
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setDoNotTouch 1
    lappend ::eco_added $name
    if {[dict exists $::old_places $name]
            && [$db_master getWidth] <= [dict get $::old_places $name width]} {
        lappend ::eco_in_place $name
    }
    return $inst
}

# The release holds its clock mux cells dont_touch, and so does the ECO
proc remove_cell {inst} {
    lappend ::eco_removed [$inst getName]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}

# Pins, masters and places of each signal net, to find the nets that the
# change touched. A cell replaced under its name has new pin shapes.
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# ------------------------------------------------------------------------------
# Old cells and their nets
# ------------------------------------------------------------------------------
set old_shapes [net_shapes]
set old_places {}
foreach inst [$block getInsts] {
    dict set old_places [$inst getName] [dict create location [$inst getLocation] \
        width [[$inst getMaster] getWidth]]
}
set eco_added    {}
set eco_removed  {}
set eco_in_place {}

foreach select $test_selects {
    set inst [find_instance $select.u_select]
    dict set nets $select clock    [pin_net $inst A1]
    dict set nets $select select_n [pin_net $inst A2]
    dict set nets $select test     [pin_net $inst B1]
    dict set nets $select select   [pin_net $inst B2]
    dict set nets $select out      [pin_net $inst Y]
    dict set places $select [list [$inst getLocation] [$inst getOrient]]
}

foreach gate {0 1} {
    set inst [find_instance $mux.u_gate$gate.u_icg]
    dict set nets gate$gate clock  [pin_net $inst CLK]
    dict set nets gate$gate enable [pin_net $inst ENA]
    dict set nets gate$gate out    [pin_net $inst GCLK]
    dict set places gate$gate [list [$inst getLocation] [$inst getOrient]]
}

set combine [find_instance $mux.u_combine]
dict set nets combine out [pin_net $combine Y]
dict set places combine [list [$combine getLocation] [$combine getOrient]]

# The release inverts enable0's QN for the gate's enable and ties gate 1's
# test enable low. Both go with the clock gates: the new gate 0 takes
# enable0 or scan_mode from one NAND of QN and the inverted scan_mode.
set enable_driver [[dict get $nets gate0 enable] getFirstOutput]
set enable_inverter [$enable_driver getInst]
if {![string match INV* [[$enable_inverter getMaster] getName]]
        || [llength [[dict get $nets gate0 enable] getITerms]] != 2} {
    error "eco: gate 0's enable is not a lone inverter of enable0_q"
}
dict set nets enable0 qn [pin_net $enable_inverter A]
dict set places enable0 [list [$enable_inverter getLocation] [$enable_inverter getOrient]]

set tie [[[find_instance $mux.u_gate1.u_icg] findITerm SE] getNet]
set tie_cells {}
foreach iterm [$tie getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend tie_cells [$iterm getInst]
    }
}

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------
# Cells that stand stay locked through legalization, so only the new cells
# move.
remove_fillers
global_route -start_incremental

foreach select $test_selects {
    remove_cell [find_instance $select.u_select]
}
foreach gate {0 1} {
    remove_cell [find_instance $mux.u_gate$gate.u_icg]
}
remove_cell $combine
remove_cell $enable_inverter
foreach cell $tie_cells {
    remove_cell $cell
}
odb::dbNet_destroy $tie

# Test selects: two NANDs of the clock and the scan clock, then one that
# joins them
foreach select $test_selects {
    set pass_n [new_net $select.pass_n]
    set test_n [new_net $select.test_n]
    set place  [dict get $places $select]
    add_cell $select.u_pass [master_of $select.u_pass] $place \
        [list A [dict get $nets $select clock] B [dict get $nets $select select_n] Y $pass_n]
    add_cell $select.u_test [master_of $select.u_test] $place \
        [list A [dict get $nets $select test] B [dict get $nets $select select] Y $test_n]
    add_cell $select.u_select [master_of $select.u_select] $place \
        [list A $pass_n B $test_n Y [dict get $nets $select out]]
}

# Enable of gate 0: enable0_q or scan_mode
add_cell $mux.u_pass0 $enable_master [dict get $places gate0] \
    [list A [dict get $nets enable0 qn] B [dict get $nets u_clocks.u_pix120_tmux select_n] \
          Y [dict get $nets gate0 enable]]

# Gates and combine
foreach gate {0 1} {
    add_cell $mux.u_gate$gate [master_of $mux.u_gate$gate] [dict get $places gate$gate] \
        [list A [dict get $nets gate$gate clock] B [dict get $nets gate$gate enable] \
              Y [dict get $nets gate$gate out]]
}
add_cell $mux.u_combine [master_of $mux.u_combine] [dict get $places combine] \
    [list A [dict get $nets gate0 out] B [dict get $nets gate1 out] Y [dict get $nets combine out]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {($name ni $eco_added || $name in $eco_in_place) && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The router keeps standing wires, so every net whose pins changed or moved
# loses its wire and is routed again.
set new_shapes [net_shapes]
set rerouted {}
dict for {name pins} $new_shapes {
    if {![dict exists $old_shapes $name] || [dict get $old_shapes $name] ne $pins} {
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
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
# Cells removed, added, replaced under their own name and moved, and nets
# routed again, as the sign-off's frozen table counts them
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_places $name] && [dict get $old_places $name location] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set only_removed {}
set only_added   {}
set replaced     {}
foreach name $eco_removed {
    if {$name in $eco_added} {
        lappend replaced $name
    } else {
        lappend only_removed $name
    }
}
foreach name $eco_added {
    if {$name ni $eco_removed} {
        lappend only_added $name
    }
}
set record [open $run_dir/reports/eco_changes.txt w]
foreach {label names} [list removed $only_removed added $only_added replaced $replaced moved $moved \
                           rerouted $rerouted] {
    puts $record "$label [llength $names]"
    foreach name [lsort $names] {
        puts $record "  $name"
    }
}
close $record
puts [exec cat $run_dir/reports/eco_changes.txt]

set dbu [$block getDbUnitsPerMicron]
foreach name $eco_added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "eco: %-36s %-22s at %.3f %.3f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

save_stage 10_eco
