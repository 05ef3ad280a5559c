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

# The view constraints leave out the port drivers and output loads, which
# belong to the top.
read_sdc $::env(VIEW_SDC_DIR)/$mode.sdc
write_sdc $run_dir/handoff/${design_top}_$mode.sdc
