# ------------------------------------------------------------------------------
# timing_view.tcl  Liberty view of one mode at one corner
# ------------------------------------------------------------------------------
# VIEW names the mode and corner (func120_slow). Only that corner's
# libraries are read: with several loaded, the fast view takes the slow
# clock to output.

source [file join [file dirname [info script]] common.tcl]

regexp {^(.+)_([^_]+)$} $::env(VIEW) -> mode corner
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_db $run_dir/final.odb
read_spef $run_dir/final.spef

# The view's constraints lack the port driver, whose delay would count into
# every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_DIR)/$mode.sdc

write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top $::env(VIEW_LIB)
