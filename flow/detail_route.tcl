# ------------------------------------------------------------------------------
# detail_route.tcl  Detailed route, antennas and fill
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_corner_stage 8_global_route
set ::clock_tree_built 1
read_constraints
file mkdir $run_dir/reports

# ------------------------------------------------------------------------------
# Entry check
# ------------------------------------------------------------------------------
# Detailed routing takes most of the run, so it starts only on global routes
# whose setup slack is nearly met.
read_guides $run_dir/8_global_route.guide
estimate_parasitics -global_routing
set entry_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "detail route: setup slack on global routes %.1f ps" $entry_slack]
if {$entry_slack < $route_wns_floor} {
    error "detail route: setup slack of $entry_slack ps on global routes is under $route_wns_floor ps"
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $run_dir/reports/route_drc.rpt \
    -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's LEF states no antenna rules, so the check is expected to find
# nothing. Anything it finds is repaired and routed again.
set antennas [check_antennas -report_file $run_dir/reports/antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -output_drc           $run_dir/reports/route_drc.rpt \
        -verbose 1
    check_antennas -report_file $run_dir/reports/antenna.rpt
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Every gap in the rows gets a filler, so that the wells and rails run
# unbroken. Taps stay where the floorplan put them.
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef $run_dir/9_route.spef
read_spef $run_dir/9_route.spef
report_checks -path_delay max -group_path_count 1 -format end > $run_dir/reports/route_setup_by_clock.rpt
report_checks -path_delay min -group_path_count 1 -format end > $run_dir/reports/route_hold_by_clock.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

set drc_count 0
if {[file exists $run_dir/reports/route_drc.rpt]} {
    set drc_count [regexp -all -line {^\s*violation type} [exec cat $run_dir/reports/route_drc.rpt]]
}
puts "detail route: $drc_count router violations"

save_stage 9_route
