# ------------------------------------------------------------------------------
# place_spares.tcl  Spare cells placed with the standard cells
# ------------------------------------------------------------------------------
# Sourced by place_repair.tcl once the cells are legal. Each piece of a
# cluster goes into the free span nearest its anchor, so that no standing
# cell moves, and is fixed before the clock tree.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Spare plan
# ------------------------------------------------------------------------------
set spare_mix      [dict create]
set spare_clusters {}
set plan [open $spare_plan]
while {[gets $plan line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        reach_um - near_um {}
        mix {
            lassign $fields - kind piece master count
            dict lappend spare_mix $kind [list $piece $master $count]
        }
        cluster {
            lappend spare_clusters [lrange $fields 1 end]
        }
        default {
            error "place_spares: unknown plan line: $line"
        }
    }
}
close $plan

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Rows by their lower edge as {x0 x1 orient site_width}, and the spans that
# placed cells and macro halos take
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottoms [lsort -integer [dict keys $rows]]
set row_origin  [lindex $row_bottoms 0]
set site_width  [lindex [dict get $rows $row_origin] 0 3]

set taken [dict create]
proc take_span {y0 y1 x0 x1} {
    set first [expr {int(floor(double($y0 - $::row_origin) / $::row_height))}]
    set last  [expr {int(ceil(double($y1 - $::row_origin) / $::row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend ::taken [expr {$::row_origin + $index * $::row_height}] [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    take_span [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

proc free_spans {bottom x0 x1} {
    set free {}
    set cursor $x0
    foreach span [lsort -integer -index 0 [dict_get_or $::taken $bottom {}]] {
        lassign $span b0 b1
        if {$b1 <= $cursor || $b0 >= $x1} {
            continue
        }
        if {$b0 > $cursor} {
            lappend free [list $cursor $b0]
        }
        set cursor [expr {max($cursor, $b1)}]
    }
    if {$cursor < $x1} {
        lappend free [list $cursor $x1]
    }
    return $free
}

# Nearest free span of a width to a point, as {bottom x orient distance}
proc nearest_span {ax ay width} {
    foreach radius {5 10 20 30} {
        set reach [expr {$radius * $::dbu}]
        set best {}
        set best_distance inf
        foreach bottom $::row_bottoms {
            set centre_y [expr {$bottom + $::row_height / 2.0}]
            if {abs($centre_y - $ay) > $reach} {
                continue
            }
            foreach segment [dict get $::rows $bottom] {
                lassign $segment x0 x1 orient site
                if {$x1 < $ax - $reach || $x0 > $ax + $reach} {
                    continue
                }
                foreach span [free_spans $bottom $x0 $x1] {
                    lassign $span f0 f1
                    set lo [expr {$x0 + int(ceil(double($f0 - $x0) / $site)) * $site}]
                    set hi [expr {$x0 + int(floor(double($f1 - $width - $x0) / $site)) * $site}]
                    if {$hi < $lo} {
                        continue
                    }
                    set x [expr {$x0 + int(round(double($ax - $width / 2 - $x0) / $site)) * $site}]
                    set x [expr {min(max($x, $lo), $hi)}]
                    set distance [expr {hypot($x + $width / 2.0 - $ax, $centre_y - $ay)}]
                    if {$distance < $best_distance && $distance <= $reach} {
                        set best_distance $distance
                        set best [list $bottom $x $orient $distance]
                    }
                }
            }
        }
        if {$best ne {}} {
            return $best
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Anchors
# ------------------------------------------------------------------------------
# A fixed point, or the centroid of the matching ports or cells
proc anchor_point {type patterns} {
    set block [ord::get_db_block]
    set points {}
    switch -- $type {
        at {
            lassign $patterns x y
            return [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
        }
        pins {
            foreach bterm [$block getBTerms] {
                foreach pattern $patterns {
                    if {[string match $pattern [$bterm getName]]} {
                        set box [$bterm getBBox]
                        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                        break
                    }
                }
            }
        }
        cells {
            foreach inst [$block getInsts] {
                set name [string map {\\ ""} [$inst getName]]
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        lappend points [$inst getLocation]
                        break
                    }
                }
            }
        }
        default {
            error "place_spares: unknown anchor $type"
        }
    }
    if {![llength $points]} {
        error "place_spares: anchor $type $patterns matches nothing"
    }
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Each piece is one row of cells a site apart, with its own tie cells.
# Inputs go to the piece's TIELO, but a flop's set and reset to its TIEHI.
set spare_cells {}
file mkdir $run_dir/reports
set map [open $run_dir/reports/spare_map.txt w]
puts $map [format "%-12s %-8s %-5s %9s %9s %9s %9s %8s %6s" cluster kind piece anchor_x anchor_y x y distance cells]

foreach cluster $spare_clusters {
    lassign $cluster name kind type
    lassign [anchor_point $type [lrange $cluster 3 end]] ax ay
    if {![dict exists $spare_mix $kind]} {
        error "place_spares: no mix for kind $kind"
    }

    set pieces [dict create]
    foreach entry [dict get $spare_mix $kind] {
        lassign $entry piece master count
        set db_master [[ord::get_db] findMaster $master]
        if {$db_master eq "NULL"} {
            error "place_spares: no master $master"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            dict lappend pieces $piece $db_master
        }
    }

    set index 0
    dict for {piece masters} $pieces {
        set width $site_width
        foreach db_master $masters {
            set width [expr {$width + [$db_master getWidth] + $site_width}]
        }
        set best [nearest_span $ax $ay $width]
        if {$best eq {}} {
            error "place_spares: no free span of [expr {double($width) / $dbu}] um for $name piece $piece within 30 um"
        }
        lassign $best bottom x orient distance
        take_span $bottom [expr {$bottom + $row_height}] $x [expr {$x + $width}]

        set cursor [expr {$x + $site_width}]
        set insts {}
        foreach db_master $masters {
            set inst [odb::dbInst_create $block $db_master [format "spare_%s_%02d" $name $index]]
            $inst setOrient $orient
            $inst setLocation $cursor $bottom
            $inst setPlacementStatus FIRM
            lappend insts $inst
            lappend spare_cells [$inst getName]
            set cursor [expr {$cursor + [$db_master getWidth] + $site_width}]
            incr index
        }

        set tie_lo ""
        set tie_hi ""
        foreach inst $insts {
            switch -glob -- [[$inst getMaster] getName] {
                TIELO* {
                    set tie_lo [odb::dbNet_create $block spare_${name}_${piece}_tie_lo]
                    [$inst findITerm L] connect $tie_lo
                }
                TIEHI* {
                    set tie_hi [odb::dbNet_create $block spare_${name}_${piece}_tie_hi]
                    [$inst findITerm H] connect $tie_hi
                }
            }
        }
        if {$tie_lo eq ""} {
            error "place_spares: $name piece $piece has no TIELO"
        }
        foreach inst $insts {
            set master_name [[$inst getMaster] getName]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[string match DFFASRHQN* $master_name] && [$mterm getName] in {SETN RESETN}} {
                    if {$tie_hi eq ""} {
                        error "place_spares: $name piece $piece has a DFFASRHQN but no TIEHI"
                    }
                    $iterm connect $tie_hi
                } else {
                    $iterm connect $tie_lo
                }
            }
            $inst setDoNotTouch 1
        }
        foreach net [list $tie_lo $tie_hi] {
            if {$net ne ""} {
                $net setSigType SIGNAL
                $net setDoNotTouch 1
            }
        }
        puts $map [format "%-12s %-8s %-5s %9.3f %9.3f %9.3f %9.3f %8.3f %6d" $name $kind $piece \
            [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}] [expr {double($x) / $dbu}] \
            [expr {double($bottom) / $dbu}] [expr {$distance / $dbu}] [llength $insts]]
    }
}
close $map
global_connect
check_placement
puts "place_spares: [llength $spare_cells] spare cells in [llength $spare_clusters] clusters"
