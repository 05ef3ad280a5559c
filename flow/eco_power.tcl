# ------------------------------------------------------------------------------
# eco_power.tcl  Macro clocks gated by their access enables
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set base_dir $::env(ECO_BASE_DIR)
read_corner_libraries {slow fast}
read_db $base_dir/final.odb
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set ::stage_corners {slow fast}
set ::clock_tree_built 1
read_constraints
read_spef $base_dir/final.spef
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $run_dir/reports

# Gate masters that the timer may choose from, no wider than the widest
# leaf buffer that a gate replaces
set gate_masters {
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
set gate_start_master ICGx3_ASAP7_75t_L
set gate_setup_margin $route_setup_margin
set gate_hold_margin  $route_hold_margin

# ------------------------------------------------------------------------------
# Synthesized netlist of the patched RTL
# ------------------------------------------------------------------------------
# Cells with their masters and pin nets, read from the flat netlist that
# synthesis writes
proc read_netlist {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set cells [dict create]
    foreach {- master name body} [regexp -all -inline -- \
            {(\w+)\s+\\?(\S+)\s*\(([^;]*?)\);} $text] {
        if {$master in {module input output wire assign}} {
            continue
        }
        set pins [dict create]
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^()\s]*)\s*\)} $body] {
            dict set pins $pin $net
        }
        dict set cells $name [dict create master $master pins $pins]
    }
    return $cells
}

set synth_cells [read_netlist $::env(ECO_NETLIST)]
puts "eco: [dict size $synth_cells] cells in the synthesized netlist"

proc synth_pin {name pin} {
    dict get $::synth_cells $name pins $pin
}

# Pins of cell $name that synthesis puts on net $net
proc synth_pins_on {name net} {
    set found {}
    dict for {pin pin_net} [dict get $::synth_cells $name pins] {
        if {$pin_net eq $net} {
            lappend found $pin
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Database edits
# ------------------------------------------------------------------------------
# The database keeps the brackets of a name escaped, as the netlist writer
# prints them
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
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

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driver"
}

# Pins, masters and places of each signal net, to find the nets that the
# change touched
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

set old_shapes [net_shapes]
set old_places {}
set old_masters {}
foreach inst [$block getInsts] {
    dict set old_places  [$inst getName] [$inst getLocation]
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Timing at the macros
# ------------------------------------------------------------------------------
# Worst setup and hold slack (ps) over the loaded corners at every signal pin
# of the given instances, the macro's data pins and the gate's enable
proc worst_pin_slacks {names} {
    set setup 1e9
    set hold  1e9
    foreach name $names {
        foreach pin [get_pins -of_objects [get_cells [db_name $name]]] {
            if {[sta::is_clock $pin]} {
                continue
            }
            set pin_setup [get_property $pin slack_max]
            set pin_hold  [get_property $pin slack_min]
            if {$pin_setup ne "" && $pin_setup ne "INF" && abs($pin_setup) < 1e6} {
                set setup [expr {min($setup, $pin_setup)}]
            }
            if {$pin_hold ne "" && $pin_hold ne "INF" && abs($pin_hold) < 1e6} {
                set hold [expr {min($hold, $pin_hold)}]
            }
        }
    }
    if {$setup == 1e9 || $hold == 1e9} {
        error "eco: no timed pin on $names"
    }
    list $setup $hold
}

# Clock arrival at a macro clock pin (ps), latest at the slow corner and
# earliest at the fast one
proc clock_arrivals {pin_name} {
    set pin [get_pins [db_name $pin_name]]
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------
# Each gate that synthesis names in a macro wrapper replaces the last two
# buffers of the tree branch that clocks the macro's pin alone: it stands
# where the leaf stood, and the tree net that fed the upper one reaches it
# along the removed branch. One gate is slower
# than one buffer by 14 to 53 ps at SS, which cost up to 9 ps of hold at the
# macro inputs in a first run that replaced the leaf alone. Its enable is
# the net on the macro pin that synthesis joins to the gate's enable, and
# its test enable is that of the wrapper's standing gates.
set gates {}
foreach name [lsort [dict keys $synth_cells]] {
    if {![regexp {^(.*)\.u_macro_(?:read_|write_)?gate\.u_icg$} $name -> wrapper]} {
        continue
    }
    set macro $wrapper.u_macro
    if {![dict exists $synth_cells $macro]} {
        error "eco: synthesis has no $macro for $name"
    }
    set clock_pins  [synth_pins_on $macro [synth_pin $name GCLK]]
    set enable_pins [synth_pins_on $macro [synth_pin $name ENA]]
    if {[llength $clock_pins] != 1 || [llength $enable_pins] != 1} {
        error "eco: $name drives $clock_pins and shares its enable with $enable_pins on $macro"
    }
    set test_source ""
    foreach other [dict keys $synth_cells] {
        if {[string first $wrapper. $other] == 0 && $other ne $name && [regexp {\.u_icg$} $other]
                && ![regexp {u_macro_\w*gate} $other]
                && [synth_pin $other SE] eq [synth_pin $name SE]} {
            set test_source $other
            break
        }
    }
    if {$test_source eq ""} {
        error "eco: no standing gate of $wrapper shares the test enable of $name"
    }
    lappend gates [dict create name $name macro $macro clock_pin [lindex $clock_pins 0] \
        enable_pin [lindex $enable_pins 0] test_source $test_source]
}
if {[llength $gates] != 11} {
    error "eco: [llength $gates] macro clock gates, where eleven are expected"
}

# Timing at each macro before the change
set before {}
foreach gate $gates {
    set macro [dict get $gate macro]
    dict set before [dict get $gate name] slack  [worst_pin_slacks [list $macro]]
    dict set before [dict get $gate name] arrive [clock_arrivals $macro/[dict get $gate clock_pin]]
}

set eco_added        {}
set eco_removed      {}
set eco_nets_removed {}
remove_fillers
global_route -start_incremental

# The buffer that drives net $net as its only load, or an error
proc branch_buffer {net what} {
    set driver [net_driver $net]
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {![string match BUF* $master] || [llength [net_loads $net]] != 1} {
        error "eco: $what is driven by $master with [llength [net_loads $net]] loads,\
               where a branch buffer of its own is expected"
    }
    return $buffer
}

proc remove_cell {inst} {
    lappend ::eco_removed [$inst getName]
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
}

foreach gate $gates {
    set name  [dict get $gate name]
    set macro [find_instance [dict get $gate macro]]
    set leaf_net   [pin_net $macro [dict get $gate clock_pin]]
    set leaf       [branch_buffer $leaf_net [dict get $gate macro]/[dict get $gate clock_pin]]
    set middle_net [pin_net $leaf A]
    set upper      [branch_buffer $middle_net [$leaf getName]]
    set upper_net  [pin_net $upper A]
    set enable_net [pin_net $macro [dict get $gate enable_pin]]
    set test_net   [pin_net [find_instance [dict get $gate test_source]] SE]
    set removed    "[[$upper getMaster] getName] [[$leaf getMaster] getName]"

    set location [$leaf getLocation]
    remove_cell $leaf
    remove_cell $upper
    lappend eco_nets_removed [$middle_net getName]
    odb::dbNet_destroy $middle_net

    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $gate_start_master] [db_name $name]]
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach {pin net} [list CLK $upper_net ENA $enable_net SE $test_net GCLK $leaf_net] {
        [$inst findITerm $pin] connect $net
    }
    lappend eco_added [$inst getName]
    puts "eco: $name replaces $removed on [dict get $gate macro]/[dict get $gate clock_pin]"
}

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------
# Standing cells stay locked, so only the gates move. Every net whose pins
# changed or moved loses its wire and is routed again.
proc place_and_route {shapes} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $::eco_added && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set changed {}
    dict for {name pins} [net_shapes] {
        if {![dict exists $shapes $name] || [dict get $shapes $name] ne $pins} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend changed $name
        }
    }
    global_route -end_incremental

    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -output_drc           $::run_dir/reports/eco_drc.rpt \
        -verbose 1
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::run_dir/10_eco.spef
    read_spef $::run_dir/10_eco.spef
    return $changed
}

set rerouted [place_and_route $old_shapes]

# ------------------------------------------------------------------------------
# Gate sizes
# ------------------------------------------------------------------------------
# Each gate takes the master that moves its macro's clock arrival least at
# SS and FF, so that the tree stays as balanced as it was. A master may be
# taken only where the macro's and the gate's own pins keep their slack, or
# the margin where they had more, and no slew limit breaks. A change of
# master moves the gate's pins, so those gates are placed and routed once
# more.
proc gate_fit {gate master} {
    set name [dict get $gate name]
    lassign [dict get $::before $name slack]  setup0 hold0
    lassign [dict get $::before $name arrive] late0 early0
    lassign [worst_pin_slacks [list [dict get $gate macro] $name]] setup hold
    lassign [clock_arrivals [dict get $gate macro]/[dict get $gate clock_pin]] late early
    set slews [sta::max_slew_violation_count]
    set shift [expr {max(abs($late - $late0), abs($early - $early0))}]
    set fits [expr {$setup >= min($setup0, $::gate_setup_margin) && $hold >= min($hold0, $::gate_hold_margin)
                    && $slews == 0}]
    puts [format "eco: %-44s %-20s setup %7.1f hold %6.1f arrival %+6.1f %+6.1f slew violations %d%s" \
        $name $master $setup $hold [expr {$late - $late0}] [expr {$early - $early0}] $slews \
        [expr {$fits ? "" : ", refused"}]]
    list $fits $shift
}

set shapes [net_shapes]
global_route -start_incremental
set resized 0
foreach gate $gates {
    set inst [find_instance [dict get $gate name]]
    set start [[$inst getMaster] getName]
    set best ""
    foreach master $gate_masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
        lassign [gate_fit $gate $master] fits shift
        if {$fits && ($best eq "" || $shift < $best_shift - 0.05)} {
            set best $master
            set best_shift $shift
        }
    }
    if {$best eq ""} {
        error "eco: no gate master keeps the slack at [dict get $gate macro]"
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $start} {
        incr resized
    }
}
if {$resized} {
    set rerouted [lsort -unique [concat $rerouted [place_and_route $shapes]]]
} else {
    global_route -end_incremental
}

filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
# Cells removed, added and moved, and nets routed again, as the sign-off's
# frozen table counts them, then the timing at each macro before and after
set moved {}
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_places $name] || [dict get $old_masters $name] in [concat $physical_cells $fill_cells]} {
        continue
    }
    if {[dict get $old_places $name] ne [$inst getLocation]} {
        lappend moved $name
    }
    if {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
        lappend swapped $name
    }
}
# A net that the change removes counts as routed again, as it does for the
# sign-off's frozen figures.
set rerouted [concat $rerouted $eco_nets_removed]
set record [open $run_dir/reports/eco_changes.txt w]
foreach {label names} [list removed $eco_removed added $eco_added resized $swapped moved $moved \
                           rerouted $rerouted] {
    puts $record "$label [llength $names]"
    foreach name [lsort $names] {
        puts $record "  $name"
    }
}
close $record
puts [exec cat $run_dir/reports/eco_changes.txt]

set timing [open $run_dir/reports/eco_macro_timing.txt w]
puts $timing [format "%-44s %-18s %8s %8s %8s %8s %8s %8s %8s %8s" gate master \
    setup0 setup1 hold0 hold1 late0 late1 early0 early1]
foreach gate $gates {
    set name [dict get $gate name]
    lassign [dict get $before $name slack]  setup0 hold0
    lassign [dict get $before $name arrive] late0 early0
    lassign [worst_pin_slacks [list [dict get $gate macro]]] setup1 hold1
    lassign [clock_arrivals [dict get $gate macro]/[dict get $gate clock_pin]] late1 early1
    set inst [find_instance $name]
    puts $timing [format "%-44s %-18s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name \
        [[$inst getMaster] getName] $setup0 $setup1 $hold0 $hold1 $late0 $late1 $early0 $early1]
}
close $timing
puts [exec cat $run_dir/reports/eco_macro_timing.txt]

foreach name $eco_added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "eco: %-44s %-20s at %.3f %.3f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
report_worst_slack -max
report_worst_slack -min

# Scan shift, whose constraints replace the main mode's
set_mode shift
read_constraints shift
read_spef $run_dir/10_eco.spef
puts "eco: shift"
report_worst_slack -max
report_worst_slack -min

save_stage 10_eco
