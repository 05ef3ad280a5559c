# ------------------------------------------------------------------------------
# break_floorplan.tcl  Placement with a turned macro and a stray pin
# ------------------------------------------------------------------------------
# Writes RUN_DIR/floorplan_bad.def from the placed design, for the floorplan
# check to reject.

source flow/common.tcl

open_stage 6_placed
set block [ord::get_db_block]

# A table bank turned upside down, pins still on the west edge
set bank [$block findInst u_tables.u_red.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R180

# An AR address bit moved to the south edge
place_pin -pin_name {axi_araddr[0]} -layer M5 -location {60.0 0.0} -force_to_die_boundary

# A synchronizer's first stage followed on its chain by another register
proc si_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    return ""
}
foreach first [$block getInsts] {
    if {![is_synchronizer $first]} {
        continue
    }
    set first_net [[$first findITerm QN] getNet]
    set second [si_load $first_net]
    if {$second eq "" || [set third [si_load [[$second findITerm QN] getNet]]] eq ""} {
        continue
    }
    [$third findITerm SI] disconnect
    [$third findITerm SI] connect $first_net
    [$second findITerm SI] disconnect
    [$second findITerm SI] connect [[$third findITerm QN] getNet]
    break
}

write_def $run_dir/floorplan_bad.def
