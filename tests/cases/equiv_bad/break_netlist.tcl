# ------------------------------------------------------------------------------
# break_netlist.tcl  Placed netlist with one gate changed
# ------------------------------------------------------------------------------
# Writes RUN_DIR/equiv_bad.v, the functional netlist of the placed design with
# the gate in front of one ring output register swapped for its dual, for the
# equivalence check to reject.

source flow/common.tcl

open_stage 6_placed
set block [ord::get_db_block]
set db    [ord::get_db]

# Gate kinds with the same pins and another function
set duals {
    AND2 OR2      OR2 AND2      NAND2 NOR2    NOR2 NAND2
    AND3 OR3      OR3 AND3      XOR2 XNOR2    XNOR2 XOR2
    AO21 OA21     OA21 AO21     AOI21 OAI21   OAI21 AOI21
    AO22 OA22     OA22 AO22     AO221 OA221   OA221 AO221
    AO32 OA32     OA32 AO32     BUF INV       INV BUF
}

# Masters of one kind and flavour, any drive
proc masters_of {kind flavour} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match "${kind}x*_$flavour" [$master getName]]} {
                lappend names [$master getName]
            }
        }
    }
    return [lsort $names]
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# First ring output register, by name, whose D input has a gate with a dual
set registers {}
foreach inst [$block getInsts] {
    if {[string match {u_ring.ring_out_data*} [$inst getName]]} {
        lappend registers [$inst getName]
    }
}
set changed ""
foreach name [lsort $registers] {
    set gate [output_driver [[[$block findInst $name] findITerm D] getNet]]
    if {$gate eq ""} {
        continue
    }
    set master [[$gate getMaster] getName]
    if {![regexp {^([A-Z]+[0-9]*)x[^_]*_(.*)$} $master -> kind flavour] || ![dict exists $duals $kind]} {
        continue
    }
    foreach dual [masters_of [dict get $duals $kind] $flavour] {
        if {[$gate swapMaster [$db findMaster $dual]]} {
            set changed "[$gate getName] $master -> $dual, in front of $name"
            break
        }
    }
    if {$changed ne ""} {
        break
    }
}
if {$changed eq ""} {
    error "equiv_bad: no gate with a dual in front of the ring output registers"
}
puts "equiv_bad: $changed"

# Scan outputs go, as in the functional netlist
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical_cells $run_dir/equiv_bad.v
