# ------------------------------------------------------------------------------
# global_place.tcl  First timing-driven global placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 3_power_grid
read_constraints

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
