# ------------------------------------------------------------------------------
# handoff_sdc.tcl  Constraints of one mode as read on the final layout
# ------------------------------------------------------------------------------
# Run once for each mode, named in HANDOFF_MODE.

source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)
read_libraries
read_db $run_dir/final.odb
read_spef $run_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc $run_dir/handoff/${design_top}_$mode.sdc
