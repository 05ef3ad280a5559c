# ------------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair behind them
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_corner_stage 6_placed
read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------------------------
# scan_clk reaches the four test muxes at one time only if they stand
# together, so they and the glitch-free mux are placed in one spot, centred
# in the gap between the window and table banks above the macro row.
set window_east 0
set tables_west [[$block getCoreArea] xMax]
set row_top     0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match u_window.* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set window_east [expr {max($window_east, [$box xMax])}]
        set row_top     [expr {max($row_top, [$box yMax])}]
    }
    if {[string match u_tables.* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set tables_west [expr {min($tables_west, [$box xMin])}]
    }
}
set cluster_x [expr {($window_east + $tables_west) / 2}]
set cluster_y [expr {$row_top + int(($macro_halo + $clock_cluster_rise) * $dbu)}]
foreach inst [$block getInsts] {
    foreach pattern $clock_cluster_cells {
        if {[string match $pattern [$inst getName]]} {
            $inst setLocation $cluster_x $cluster_y
        }
    }
}

# Where the settings ask, the drivers of the mux gates' enables join the
# cluster too. Placement pulls them towards their other input, scan_mode's
# wide net, and their long wires then slow the enables' slews, which the
# annotated runs take at the gates' outputs.
if {[info exists clock_cluster_enables] && $clock_cluster_enables} {
    foreach gate {u_gate0 u_gate1} {
        foreach iterm [[[[$block findInst $pixel_mux.$gate] findITerm B] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        $driver setLocation $cluster_x $cluster_y
        puts "cts: [$driver getName], driver of $gate/B, joins the clock cluster"

        # An input from a wide net that an inverter drives gets a copy of
        # that inverter beside the driver. The move would otherwise stretch
        # the net, which scan_mode holds constant, past the slew limit.
        foreach input [$driver getITerms] {
            set net [$input getNet]
            if {![$input isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] <= 3} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    set source [$load getInst]
                }
            }
            if {![regexp {^INV} [[$source getMaster] getName]]} {
                continue
            }
            set copy [odb::dbInst_create $block [$source getMaster] pixel_mux_${gate}_enable_inverter]
            set copy_net [odb::dbNet_create $block pixel_mux_${gate}_enable_input]
            [$copy findITerm A] connect [[$source findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            $input disconnect
            $input connect $copy_net
            $copy setLocation $cluster_x $cluster_y
            $copy setPlacementStatus PLACED
            puts "cts: [$copy getName], a copy of [$source getName], drives [$driver getName]/[[$input getMTerm] getName]"
        }
    }
}

# The buffers that placement's repair put between the scan_clk port buffer
# and the muxes go. Repair after the tree buffers the one wire to the
# cluster again.
set scan_clock_buffers {}
set port_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set nets [list [[$port_buffer findITerm Y] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend scan_clock_buffers [$inst getName]
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set nets $next
}
if {[llength $scan_clock_buffers]} {
    remove_buffers {*}$scan_clock_buffers
}

# So do pairs of inverters on that wire: the loads of the second move to the
# port buffer's net, and both inverters and the net between them go.
set port_net [[$port_buffer findITerm Y] getNet]
set inverter_pairs 0
foreach iterm [$port_net getITerms] {
    set first [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^INV} [[$first getMaster] getName]]} {
        continue
    }
    set middle [[$first findITerm Y] getNet]
    set loads {}
    foreach load [$middle getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1 || ![regexp {^INV} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set second [[lindex $loads 0] getInst]
    set outer [[$second findITerm Y] getNet]
    foreach load [$outer getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $port_net
        }
    }
    odb::dbInst_destroy $first
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $outer
    incr inverter_pairs
}
if {$inverter_pairs} {
    puts "cts: $inverter_pairs inverter pairs taken off the scan_clk wire"
}
pad_pixel_mux
detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The estimate of the platform prices clock wire at 51 ohm/um. The trunks run
# on M5 (19 ohm/um), so the tree is planned with that layer.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The builder would copy the test muxes and build each tree ahead of them,
# which leaves scan_clk without a tree in shift. Each clock keeps one mux,
# and its tree starts there.
set_dont_touch [get_cells $clock_mux_cells]
set path_masters {}
foreach inst [$block getInsts] {
    foreach pattern $clock_path_cells {
        if {[string match $pattern [$inst getName]]} {
            dict set path_masters [$inst getName] [$inst getMaster]
        }
    }
}

# One tree per clock source: core_clk behind its test mux with the SRAM
# clock pins among its sinks, the pixel tree behind the glitch-free mux,
# ring_clk behind its test mux. Without -max_skew the builder trades skew
# for slack.
clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew

# ------------------------------------------------------------------------------
# Tree balance
# ------------------------------------------------------------------------------
# In scan shift all three trees carry scan_clk, and the ring tree, the
# smallest, comes out shorter than core_clk's. Buffers at the pixel and ring
# roots bring each clock_balance_step past the latest tree before it, so
# that the shift paths between the domains meet hold without buffers on the
# data paths: most of them run from the pixel domain into the core (the
# FIFO pointers and frame toggles) and from the ring into both others (the
# configuration), so the core tree comes first and the ring tree last. The
# few paths the other way take hold buffers.
set ::clock_tree_built 1
estimate_parasitics -placement
set target [mean_clock_arrival core_clk slow]
set delay_buffers {}
foreach {clock root} $clock_roots {
    set target [expr {$target + $clock_balance_step}]
    set delays 0
    set least [expr {[dict exists $clock_delay_least $clock] ? [dict get $clock_delay_least $clock] : 0}]
    while {$delays < $least || ($target - [mean_clock_arrival $clock slow] > $clock_balance_tolerance
           && $delays < $clock_delay_limit)} {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $root]] -filter "direction == input"]
        lappend delay_buffers [insert_buffer -load_pins $loads -buffer_cell $clock_delay_buffer -buffer_name ${clock}_delay]
        estimate_parasitics -placement
        incr delays
    }
    set mean [mean_clock_arrival $clock slow]
    puts [format "cts: %s mean arrival %.1f ps after %d delay buffers, aim %.1f ps" $clock $mean $delays $target]
    set target [expr {max($target - $clock_balance_step, $mean)}]
}
if {[llength $delay_buffers]} {
    set_dont_touch $delay_buffers
}

# Cells of the clock path whose masters were chosen for the duty cycle get
# those masters back, and no repair changes them after the tree. This comes
# after the balance, which is measured through the functional path and
# serves scan shift, which does not pass these cells.
dict for {name master} $path_masters {
    set inst [$block findInst $name]
    if {[$inst getMaster] ne $master} {
        puts "cts: $name back from [[$inst getMaster] getName] to [$master getName]"
        $inst swapMaster $master
    }
    set_dont_touch [get_cells $name]
}

foreach {pin master_name} $clock_enable_masters {
    lassign [split $pin /] name term
    set net [[[$block findInst $name] findITerm $term] getNet]
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    if {[llength $drivers] != 1} {
        error "cts: $pin has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    puts "cts: [$driver getName], driver of $pin, from [[$driver getMaster] getName] to $master_name"
    $driver swapMaster [[ord::get_db] findMaster $master_name]
    set_dont_touch [get_cells [plain_name [$driver getName]]]
}

# ------------------------------------------------------------------------------
# Scan chains in tree order
# ------------------------------------------------------------------------------
# The chains were stitched by location before the tree existed, so chain
# neighbours often hang on different leaves, and their SI pins then need
# hold buffers against the skew between the leaves, in every mode. Each
# domain's registers are taken again leaf by leaf: the leaves in a
# serpentine over the die, the registers of a leaf in a serpentine among
# themselves. Only the step from one leaf to the next still sees skew. The
# chains keep their number, domains and ports.
set registers   [scan_registers_by_domain]
set core_box    [$block getCoreArea]
set band_height [expr {$scan_band_height * $dbu}]
set leaf_band   [expr {$scan_leaf_band_height * $dbu}]
set chain_count [dict create core $scan_chains_core pixel $scan_chains_pixel ring $scan_chains_ring]

proc serpentine_key {x y bottom band_height} {
    set band [expr {int(($y - $bottom) / $band_height)}]
    list $band [expr {$band % 2 ? -$x : $x}]
}

set chains {}
foreach domain {core pixel ring} {
    set leaves {}
    foreach inst [dict get $registers $domain] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }

    # Leaves by their centre, falling-edge leaves first
    set keyed_leaves {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        set keyed {}
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            lappend keyed [list {*}[serpentine_key $x $y [$core_box yMin] $leaf_band] $inst]
        }
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
        set centre_x [expr {$sum_x / [llength $members]}]
        set centre_y [expr {$sum_y / [llength $members]}]
        set rising [expr {![string match SDFL* [[[lindex $members 0] getMaster] getName]]}]
        lappend keyed_leaves [list $rising {*}[serpentine_key $centre_x $centre_y [$core_box yMin] $band_height] $ordered]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed_leaves]]] {
        lappend ordered {*}[lindex $entry 3]
    }

    # Within a chain the leaves follow each other from the latest clock
    # arrival to the earliest, so that every step from one leaf to the next
    # launches late and captures early
    set units [chain_units $ordered]
    set unit_of {}
    foreach unit $units {
        dict set unit_of [lindex $unit 0] $unit
    }
    foreach chain [cut_chains $units [dict get $chain_count $domain]] {
        set leaf_units {}
        set position 0
        while {$position < [llength $chain]} {
            set unit [dict get $unit_of [lindex $chain $position]]
            dict lappend leaf_units [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit
            incr position [llength $unit]
        }
        set keyed {}
        dict for {leaf members} $leaf_units {
            set first [lindex $members 0 0]
            set arrival [get_property [get_pins [plain_name [$first getName]]/CLK] arrival_max_rise]
            lappend keyed [list $arrival [concat {*}$members]]
        }
        set chain {}
        foreach entry [lsort -real -decreasing -index 0 $keyed] {
            lappend chain {*}[lindex $entry 1]
        }
        lappend chains $domain $chain
    }
}

# Every SI leaves its net, and the nets left without a load lose the buffers
# that drove them
set touched {}
dict for {domain members} $registers {
    foreach inst $members {
        set iterm [$inst findITerm SI]
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [[$iterm getNet] getName]
        }
        $iterm disconnect
    }
}

# A chain starts behind the buffer of its scan_in port and ends ahead of
# the buffer of its scan_out port
set index 0
set links 0
foreach {domain chain} $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [lmap iterm [$previous getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            while {[$block findNet scan_link_tree_[incr links]] ne "NULL"} {}
            set previous [odb::dbNet_create $block scan_link_tree_$links]
            [$inst findITerm QN] connect $previous
        }
    }

    set out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out getNet]
    set drivers [lmap iterm [$out_net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $drivers] == 1 && [regexp {^BUF} [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        set input [[[lindex $drivers 0] getInst] findITerm A]
        lappend touched [[$input getNet] getName]
        $input disconnect
        $input connect $previous
    } else {
        lappend touched [$out_net getName]
        $out disconnect
        $out connect $previous
    }
    incr index
}

set removed [remove_unloaded $touched]
write_chain_report $chains $run_dir/scan_chains.txt
puts "cts: $index chains stitched again in tree order, $removed buffers removed"

# ------------------------------------------------------------------------------
# scan_en and scan_clk
# ------------------------------------------------------------------------------
# Case analysis holds scan_en and scan_mode in the functional modes, so
# repair leaves their nets alone unless asked. Every scan register and clock
# gate takes scan_en, which gets a buffer tree here. scan_clk, a plain net in
# these modes, gets one buffered wire to the mux cluster, and in shift the
# trees behind the muxes carry it.
estimate_parasitics -placement
repair_design -case_ports

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree is built.
read_constraints
estimate_parasitics -placement

report_clock_latency -corner slow
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $tree_setup_margin

# The tree before hold repair, for the record of hold misses by cause
write_db $run_dir/7_cts_tree.odb
repair_hold $flow_mode $tree_hold_margin $run_dir/reports/cts_hold_buffers.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $run_dir/reports/cts.rpt
report_clock_latency -corner slow > $run_dir/reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 1 -format end > $run_dir/reports/cts_setup_by_clock.rpt
report_checks -path_delay min -group_path_count 1 -format end > $run_dir/reports/cts_hold_by_clock.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
repair_shift_hold -placement $tree_hold_margin $run_dir/reports/cts_shift_hold_buffers.rpt
detailed_placement
check_placement
report_design_area

save_stage 7_cts
