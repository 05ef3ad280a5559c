# ------------------------------------------------------------------------------
# global_route.tcl  Global route and repair on its wires
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_corner_stage 7_cts
set ::clock_tree_built 1
read_constraints
file mkdir $run_dir/reports

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# Overflow stops the stage, so detailed routing never starts on it.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $run_dir/reports/congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $flow_mode $route_hold_margin $run_dir/reports/global_route_hold_buffers.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 1 -format end > $run_dir/reports/global_route_setup_by_clock.rpt
report_checks -path_delay min -group_path_count 1 -format end > $run_dir/reports/global_route_hold_by_clock.rpt
report_checks -path_delay max -fields {slew cap fanout} > $run_dir/reports/global_route_worst_path.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
repair_shift_hold -global_routing $route_hold_margin $run_dir/reports/global_route_shift_hold_buffers.rpt

# Shift hold cells on a D pin can push a functional crossing past its bound,
# which shift mode does not time. Where the settings ask, setup is repaired
# again in the main mode, keeping every buffer; the ECO stage repairs shift
# hold once more on the routed wires.
if {[info exists route_setup_after_shift] && $route_setup_after_shift} {
    read_constraints
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal -skip_size_down
    report_worst_slack -max
}
pad_pixel_mux
detailed_placement
global_route -end_incremental -congestion_report_file $run_dir/reports/congestion_repaired.rpt
check_placement
report_design_area

write_guides $run_dir/8_global_route.guide
save_stage 8_global_route
