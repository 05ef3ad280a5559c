# ------------------------------------------------------------------------------
# mux_sites.tcl  Free sites beside the pixel mux cells
# ------------------------------------------------------------------------------
# Reads the final DEF named by SITES_DEF and prints, for each gate of the
# glitch-free mux, its enable driver and the combine cell, the sites that
# only fill holds on each side. A cell fails with fewer than SITES_NEEDED
# free sites on both sides, which a size change would need.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(SITES_DEF)

set block  [ord::get_db_block]
set needed $::env(SITES_NEEDED)
set site   [[[lindex [$block getRows] 0] getSite] getWidth]
set failures 0

# Mux cells
set cells {}
foreach gate {u_gate0 u_gate1} {
    set inst [$block findInst $pixel_mux.$gate]
    if {$inst eq "NULL"} {
        puts "FAIL $pixel_mux.$gate: not in the layout"
        exit 1
    }
    lappend cells $inst
    foreach iterm [[[$inst findITerm B] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend cells [$iterm getInst]
        }
    }
}
set combine [$block findInst $pixel_mux.u_combine]
if {$combine eq "NULL"} {
    puts "FAIL $pixel_mux.u_combine: not in the layout"
    exit 1
}
lappend cells $combine

# Free sites to the nearest standing cell or row end
foreach inst $cells {
    set box [$inst getBBox]
    set left  [$box xMin]
    set right [$box xMax]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
            set left_end  [$row_box xMin]
            set right_end [$row_box xMax]
        }
    }
    if {![info exists left_end]} {
        puts "FAIL [$inst getName]: in no row"
        incr failures
        continue
    }
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other eq $inst || [string match FILLER* [[$other getMaster] getName]]
                || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        if {[$other_box xMax] <= [$box xMin]} {
            set left_end [expr {max($left_end, [$other_box xMax])}]
        } elseif {[$other_box xMin] >= [$box xMax]} {
            set right_end [expr {min($right_end, [$other_box xMin])}]
        }
    }
    set free_left  [expr {($left - $left_end) / $site}]
    set free_right [expr {($right_end - $right) / $site}]
    set ok [expr {max($free_left, $free_right) >= $needed}]
    puts [format "%s %s: %d free sites left, %d right (at least %d on one side) %s" \
        [expr {$ok ? "PASS" : "FAIL"}] [$inst getName] $free_left $free_right $needed [[$inst getMaster] getName]]
    if {!$ok} {
        incr failures
    }
    unset left_end right_end
}
puts "mux_sites: $failures failed"
exit [expr {$failures > 0}]
