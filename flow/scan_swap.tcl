# ------------------------------------------------------------------------------
# scan_swap.tcl  Registers swapped for their scan twins
# ------------------------------------------------------------------------------
# Every plain register becomes the SDFH or SDFL cell of the same drive, under
# the same name, with SE on scan_en. SI stays open until the chains are
# stitched by location after the first global placement.

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set twin [dict_get_or $scan_twins [[$inst getMaster] getName] ""]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    if {[is_scan_excluded $name]} {
        incr kept
        continue
    }

    # The kit's cells differ in pin count, so the instance is made anew
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped registers swapped, $kept left off the chains"

save_stage 2_scan_swap
