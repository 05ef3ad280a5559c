# ------------------------------------------------------------------------------
# eco.tcl  Last timing and limit repairs on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_corner_stage 9_route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
file mkdir $run_dir/reports

# Hold counts the endpoints under the margin, because sign-off reads some
# port paths a few ps lower than the flow does
proc violations {} {
    dict create \
        setup       [sta::endpoint_violation_count max] \
        hold        [hold_under_margin] \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count]
}

proc hold_under_margin {} {
    llength [find_timing_paths -path_delay min -slack_max $::route_hold_margin \
        -group_path_count 1000000 -endpoint_path_count 1]
}

# Pins and places of each signal net, to find the nets that the repair
# touched
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# Timing sees the extraction once its SPEF is read back
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    read_spef $spef
}

# ------------------------------------------------------------------------------
# What is left
# ------------------------------------------------------------------------------
extract_for_timing $run_dir/10_eco_before.spef
set before [violations]
puts "eco: before $before"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Cells that stand stay locked through legalization, so only new and resized
# cells move. The stage always runs through, since shift is only looked at
# below; where nothing changes, no net is routed again.
set old_shapes [net_shapes]
set standing {}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# The scan_en and scan_mode trees are constant in every mode, so the timer
# gives them no slew and no repair reaches them after placement. Where the
# settings ask for it, they are repaired first with their case analysis
# taken off, as sign-off checks their slews, and the main mode's case
# analysis is then set again.
if {[info exists route_test_slews] && $route_test_slews} {
    set test_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_ports
    puts "eco: test nets, slew violations before [sta::max_slew_violation_count]"
    repair_design
    puts "eco: test nets, slew violations after [sta::max_slew_violation_count]"
    report_check_types -max_slew -violators > $run_dir/reports/eco_test_slews.rpt
    set_case_analysis 0 $test_ports
}

# Each repair runs only for what is left, so that cells on paths that meet
# keep their sizes and wires.
if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
    repair_design
}
set setup_short [expr {$route_setup_aim && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $route_setup_margin}]
if {[dict get $before setup] > 0 || $setup_short} {
    repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
}
if {[dict get $before hold] > 0} {
    set setup_guard 0
    if {$route_hold_guard} {
        set setup_guard [expr {min($route_setup_margin, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
        puts "eco: hold repair keeps setup slack of $setup_guard"
    }
    repair_hold $flow_mode $route_hold_margin $run_dir/reports/eco_hold_buffers.rpt $setup_guard
}

# Scan shift comes last, because its constraints replace the main mode's
set_mode shift
read_constraints shift
read_spef $run_dir/10_eco_before.spef
set shift_hold [hold_under_margin]
puts "eco: shift hold under the margin at $shift_hold endpoints"
if {$shift_hold > 0} {
    repair_hold shift $route_hold_margin $run_dir/reports/eco_shift_hold_buffers.rpt
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $standing $name]
        && [dict get $standing $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
pad_pixel_mux
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The router keeps standing wires, so every net whose pins changed or moved
# loses its wire and is routed again.
set new_shapes [net_shapes]
set rerouted 0
dict for {name pins} $new_shapes {
    if {![dict exists $old_shapes $name] || [dict get $old_shapes $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets routed again"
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
# Reports
# ------------------------------------------------------------------------------
extract_for_timing $run_dir/10_eco_after.spef
puts "eco: after, shift [violations]"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 10_eco
