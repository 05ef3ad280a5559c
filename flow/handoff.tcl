# ------------------------------------------------------------------------------
# handoff.tcl  Abstract, netlist, parasitics and constraints
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set handoff $run_dir/handoff
read_libraries
read_db $run_dir/final.odb

write_abstract_lef -bloat_occupied_layers $handoff/$design_top.lef
write_verilog -remove_cells [concat $physical_cells $fill_cells] $handoff/$design_top.v

# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
foreach {corner tag} $view_corners {
    file copy -force $run_dir/final.spef $handoff/${design_top}_$corner.spef
}
