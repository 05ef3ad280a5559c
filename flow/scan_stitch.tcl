# ------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ------------------------------------------------------------------------------
# Chains never cross a clock domain. Within a domain the registers are taken
# in a serpentine order over the placement and cut into chains of equal
# length. A register that feeds only the D input of one other register (the
# first stage of a synchronizer) is always followed by that register, so no
# synchronizer stage feeds anything but its next stage.

source [file join [file dirname [info script]] common.tcl]

open_stage 4_global_place
read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Order and cut
# ------------------------------------------------------------------------------
set registers   [scan_registers_by_domain]
set core_box    [$block getCoreArea]
set band_height [expr {$scan_band_height * $dbu}]
set chain_count [dict create core $scan_chains_core pixel $scan_chains_pixel ring $scan_chains_ring]

set chains {}
foreach domain {core pixel ring} {

    # Serpentine order over bands, falling-edge registers first
    set keyed {}
    foreach inst [dict get $registers $domain] {
        lassign [$inst getLocation] x y
        set band [expr {int(($y - [$core_box yMin]) / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        set rising [expr {![string match SDFL* [[$inst getMaster] getName]]}]
        lappend keyed [list $rising $band $along $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lindex $entry 3
    }]

    foreach chain [cut_chains [chain_units $ordered] [dict get $chain_count $domain]] {
        lappend chains $domain $chain
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# scan_out is tied low in the RTL: its tie cell goes, and the port takes the
# last register of its chain.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set index 0
set links 0
foreach {domain chain} $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]

        # A register that nothing reads has no output net yet
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_link_[incr links]]
            [$inst findITerm QN] connect $previous
        }
    }

    set out [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
        $out disconnect
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $out connect $previous

    incr index
}
write_chain_report $chains $run_dir/scan_chains.txt
puts "scan stitch: [expr {$index}] chains"

save_stage 5_scan_stitch
