# ------------------------------------------------------------------------------
# final.tcl  Final database, DEF, netlist and parasitics
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_corner_stage 10_eco
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
file mkdir $run_dir/reports

# ------------------------------------------------------------------------------
# Layout and netlist
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db  $run_dir/final.odb
write_def $run_dir/final.def
write_verilog -remove_cells [concat $physical_cells $fill_cells] $run_dir/final.v

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_placement
drt::check_drc -output_file $run_dir/reports/final_drc.rpt
set drc_count 0
if {[file exists $run_dir/reports/final_drc.rpt]} {
    set drc_count [regexp -all -line {^\s*violation type} [exec cat $run_dir/reports/final_drc.rpt]]
}

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef $run_dir/final.spef
read_spef $run_dir/final.spef

report_checks -path_delay max -group_path_count 1 -format end > $run_dir/reports/final_setup_by_clock.rpt
report_checks -path_delay min -group_path_count 1 -format end > $run_dir/reports/final_hold_by_clock.rpt
report_checks -path_delay max -fields {slew cap fanout} > $run_dir/reports/final_worst_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/reports/final_limits.rpt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set cells 0
set area  0.0
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in [concat $physical_cells $fill_cells]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set summary [open $run_dir/reports/final_summary.rpt w]
foreach {label value} [list \
        "setup WNS (ps)"        [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        "setup TNS (ps)"        [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        "hold WNS (ps)"         [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        "hold TNS (ps)"         [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
        "slew violations"       [sta::max_slew_violation_count] \
        "capacitance violations" [sta::max_capacitance_violation_count] \
        "router DRC markers"    $drc_count \
        "cells"                 $cells \
        "cell area (um2)"       [format %.1f $area]] {
    puts $summary [format "%-24s %12s" $label $value]
}
close $summary
puts [exec cat $run_dir/reports/final_summary.rpt]
