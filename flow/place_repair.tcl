# ------------------------------------------------------------------------------
# place_repair.tcl  Timing repair and detailed placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 5_scan_stitch
read_constraints
estimate_parasitics -placement

# Port buffers, then slew, load and fanout, which also builds scan_en's tree
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
if {[llength $kept_port_nets]} {
    set_dont_touch [get_nets $kept_port_nets]
}
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement

# A derivative places its spare cells with the standard cells
if {[info exists spare_plan]} {
    source [file join [file dirname [info script]] place_spares.tcl]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
file mkdir $run_dir/reports
report_checks -path_delay max -group_path_count 1 -format end > $run_dir/reports/place_slack_by_clock.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $run_dir/reports/place_worst_paths.rpt
report_worst_slack -max
report_tns
report_design_area

save_stage 6_placed
