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
# roots bring each up to the latest tree before it, so that the shift paths
# between the domains meet hold without buffers on the data paths. The ring
# tree comes last and latest, because the configuration runs from it to
# both other domains.
set ::clock_tree_built 1
estimate_parasitics -placement
set target [mean_clock_arrival core_clk slow]
set delay_buffers {}
foreach {clock root} $clock_roots {
    set delays 0
    while {$target - [mean_clock_arrival $clock slow] > $clock_balance_tolerance
           && $delays < $clock_delay_limit} {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $root]] -filter "direction == input"]
        lappend delay_buffers [insert_buffer -load_pins $loads -buffer_cell $clock_delay_buffer -buffer_name ${clock}_delay]
        estimate_parasitics -placement
        incr delays
    }
    set mean [mean_clock_arrival $clock slow]
    puts [format "cts: %s mean arrival %.1f ps after %d delay buffers, aim %.1f ps" $clock $mean $delays $target]
    set target [expr {max($target, $mean)}]
}
if {[llength $delay_buffers]} {
    set_dont_touch $delay_buffers
}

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

set before_hold [instance_names]
repair_timing -hold -hold_margin $tree_hold_margin
write_hold_buffers $before_hold $run_dir/reports/cts_hold_buffers.rpt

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
