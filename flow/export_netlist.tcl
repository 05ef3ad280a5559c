# ------------------------------------------------------------------------------
# export_netlist.tcl  Placed netlist, whole and functional
# ------------------------------------------------------------------------------
# The functional copy has no scan outputs, for the equivalence check against
# the RTL, whose scan outputs are tied low.

source [file join [file dirname [info script]] common.tcl]

open_stage 6_placed
set block [ord::get_db_block]

write_verilog -remove_cells $physical_cells $run_dir/6_placed.v

foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical_cells $run_dir/6_placed_functional.v
