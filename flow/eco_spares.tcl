# ------------------------------------------------------------------------------
# eco_spares.tcl  Spare cells and the pixel mux enable drive
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set base_dir $::env(ECO_BASE_DIR)
read_corner_libraries {slow fast}
read_db $base_dir/final.odb
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set ::stage_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $run_dir/reports

proc um {value} {
    expr {double($value) / $::dbu}
}

# ------------------------------------------------------------------------------
# Spare plan
# ------------------------------------------------------------------------------
# Mix by kind of cluster, clusters with their anchors, reach
set plan_file [file join [file dirname [info script]] spare_plan.txt]
set mix      [dict create]
set clusters {}
set plan [open $plan_file]
while {[gets $plan line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        reach_um - near_um {
            set [lindex $fields 0] [lindex $fields 1]
        }
        mix {
            lassign $fields - kind piece master count
            dict lappend mix $kind [list $piece $master $count]
        }
        cluster {
            lappend clusters [lrange $fields 1 end]
        }
        default {
            error "eco: unknown plan line: $line"
        }
    }
}
close $plan

# ------------------------------------------------------------------------------
# Pixel mux enables
# ------------------------------------------------------------------------------
# The annotated switch runs take each cell's output slew over every input,
# so at SS the 120 Hz gate's output takes the slower slew of its enable and
# shortens the high phase at the mux output. The speed grade's enable gate
# is an RVT NAND2x1 and takes the SLVT flavour of the same footprint. On the
# 1.0 GHz layout no flavour of the enable gate or register narrows the gap
# at SS without widening it at FF, and the next size of the enable register
# needs a site that enable1_sync_q holds, so its mux is left as it is.
proc enable_swap {} {
    if {$::sdc_dir eq "constraints"} {
        return {}
    }
    set block [ord::get_db_block]
    set gate_pin [[$block findInst u_clocks.u_pix_gfmux.u_gate0] findITerm B]
    foreach iterm [[$gate_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {![info exists driver]} {
        error "eco: u_gate0/B has no driver"
    }
    set master [[$driver getMaster] getName]
    if {![string match NAND2x1_ASAP7_75t_R $master]} {
        error "eco: the enable gate [$driver getName] is a $master"
    }
    return [list [$driver getName] NAND2x1_ASAP7_75t_SL]
}
set enable_swaps [enable_swap]

# ------------------------------------------------------------------------------
# Standing layout
# ------------------------------------------------------------------------------
# Pins and places of each signal net, to find the nets that the change
# touches. A master swap of the same footprint keeps its pins, so the
# master is not part of it.
global_route -start_incremental
set old_shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
    }
    dict set old_shapes [$net getName] [lsort $pins]
}
set old_places {}
foreach inst [$block getInsts] {
    dict set old_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Rows by their lower edge, as {x0 x1 orient site_width} segments
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottoms [lsort -integer [dict keys $rows]]
set row_origin  [lindex $row_bottoms 0]

# Blocked spans of each row: standing cells, and signal wires and vias on
# M1 and M2 grown by the M2 pitch, so that no standing wire stands where the
# spares' pins and tie wires go. Fill is not blocked; it is taken out where
# a spare goes.
set blocked [dict create]
set fill_by_row [dict create]
proc block_span {y0 y1 x0 x1} {
    set first [expr {int(floor(double($y0 - $::row_origin) / $::row_height))}]
    set last  [expr {int(ceil(double($y1 - $::row_origin) / $::row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend ::blocked [expr {$::row_origin + $index * $::row_height}] [list $x0 $x1]
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] in $fill_cells} {
        dict lappend fill_by_row [$box yMin] [list $inst [$box xMin] [$box xMax]]
        continue
    }
    block_span [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

set pitch [[$tech findLayer M2] getPitch]
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechVia]
            }
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
            continue
        }
        block_span [expr {[$shape yMin] - $pitch}] [expr {[$shape yMax] + $pitch}] \
            [expr {[$shape xMin] - $pitch}] [expr {[$shape xMax] + $pitch}]
    }
}

# Free spans of one row segment, merged from its blocked spans
proc free_spans {bottom x0 x1} {
    set spans [lsort -integer -index 0 [dict_get_or $::blocked $bottom {}]]
    set free {}
    set cursor $x0
    foreach span $spans {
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

# ------------------------------------------------------------------------------
# Anchors
# ------------------------------------------------------------------------------
# A fixed point, the centroid of the matching ports, or that of the matching
# cells
proc anchor_point {type patterns} {
    set block [ord::get_db_block]
    set points {}
    if {$type eq "at"} {
        lassign $patterns x y
        return [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
    } elseif {$type eq "pins"} {
        foreach bterm [$block getBTerms] {
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} {
                    set box [$bterm getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    break
                }
            }
        }
    } elseif {$type eq "cells"} {
        foreach inst [$block getInsts] {
            set name [string map {\\ ""} [$inst getName]]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend points [$inst getLocation]
                    break
                }
            }
        }
    } else {
        error "eco: unknown anchor $type"
    }
    if {[llength $points] == 0} {
        error "eco: anchor $type $patterns matches nothing"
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
# Each piece of a cluster is one row of cells two sites apart with its own
# tie cells, in the free span of a row nearest to the cluster's anchor,
# searched out to 10 um and then further.
set spare_cells {}
set removed_fill 0
set site_width [lindex [dict get $rows [lindex $row_bottoms 0]] 0 3]
set gap [expr {2 * $site_width}]

# Nearest free span of a width to a point, as {bottom x orient distance}
proc nearest_span {ax ay width} {
    foreach radius {10 20 30 45 60} {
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

set map [open $run_dir/reports/spare_map.txt w]
puts $map [format "%-12s %-6s %-5s %9s %9s %9s %9s %8s %6s" cluster kind piece anchor_x anchor_y x y distance cells]

foreach cluster $clusters {
    set name [lindex $cluster 0]
    set kind [lindex $cluster 1]
    lassign [anchor_point [lindex $cluster 2] [lrange $cluster 3 end]] ax ay
    if {![dict exists $mix $kind]} {
        error "eco: no mix for kind $kind"
    }

    # Masters of each piece in the mix's order
    set pieces [dict create]
    foreach entry [dict get $mix $kind] {
        lassign $entry piece master count
        set db_master [[ord::get_db] findMaster $master]
        if {$db_master eq "NULL"} {
            error "eco: no master $master"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            dict lappend pieces $piece $db_master
        }
    }

    set index 0
    dict for {piece masters} $pieces {
        set width $gap
        foreach db_master $masters {
            set width [expr {$width + [$db_master getWidth] + $gap}]
        }
        set best [nearest_span $ax $ay $width]
        if {$best eq {}} {
            error "eco: no free span of [um $width] um for cluster $name piece $piece within 60 um"
        }
        lassign $best bottom x orient distance
        block_span $bottom [expr {$bottom + $row_height}] $x [expr {$x + $width}]

        # Fill under the span goes
        set kept {}
        foreach entry [dict_get_or $fill_by_row $bottom {}] {
            lassign $entry fill f0 f1
            if {$f1 > $x && $f0 < $x + $width} {
                odb::dbInst_destroy $fill
                incr removed_fill
            } else {
                lappend kept $entry
            }
        }
        dict set fill_by_row $bottom $kept

        # Cells
        set cursor [expr {$x + $gap}]
        set insts {}
        foreach db_master $masters {
            set inst_name [format "spare_%s_%02d" $name $index]
            set inst [odb::dbInst_create $block $db_master $inst_name]
            $inst setOrient $orient
            $inst setLocation $cursor $bottom
            $inst setPlacementStatus PLACED
            lappend insts $inst
            lappend spare_cells $inst_name
            set cursor [expr {$cursor + [$db_master getWidth] + $gap}]
            incr index
        }

        # Tie nets of the piece
        set tie_lo ""
        set tie_hi ""
        foreach inst $insts {
            switch -glob -- [[$inst getMaster] getName] {
                TIELO* {
                    set tie_lo [odb::dbNet_create $block spare_${name}_${piece}_tie_lo]
                    $tie_lo setSigType SIGNAL
                    [$inst findITerm L] connect $tie_lo
                }
                TIEHI* {
                    set tie_hi [odb::dbNet_create $block spare_${name}_${piece}_tie_hi]
                    $tie_hi setSigType SIGNAL
                    [$inst findITerm H] connect $tie_hi
                }
            }
        }
        if {$tie_lo eq ""} {
            error "eco: cluster $name piece $piece has no TIELO"
        }
        foreach inst $insts {
            set master_name [[$inst getMaster] getName]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                # A flop's set and reset are held off
                if {[string match DFFASRHQN* $master_name] && [$mterm getName] in {SETN RESETN}} {
                    if {$tie_hi eq ""} {
                        error "eco: cluster $name piece $piece has a DFFASRHQN but no TIEHI"
                    }
                    $iterm connect $tie_hi
                } else {
                    $iterm connect $tie_lo
                }
            }
        }
        foreach inst $insts {
            $inst setDoNotTouch 1
        }
        puts $map [format "%-12s %-6s %-5s %9.3f %9.3f %9.3f %9.3f %8.3f %6d" $name $kind $piece [um $ax] [um $ay] \
            [um $x] [um $bottom] [expr {$distance / $dbu}] [llength $insts]]
    }
}
close $map
puts [exec cat $run_dir/reports/spare_map.txt]
puts "eco: [llength $spare_cells] spare cells in [llength $clusters] clusters, $removed_fill fill cells taken out"

# ------------------------------------------------------------------------------
# Enable drive
# ------------------------------------------------------------------------------
# A wider master takes fill sites to the right of the cell, and its nets are
# routed again.
set resized {}
set widened_nets {}
foreach {inst_name master_name} $enable_swaps {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set db_master [[ord::get_db] findMaster $master_name]
    if {$db_master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set old [[$inst getMaster] getName]
    set extra [expr {[$db_master getWidth] - [[$inst getMaster] getWidth]}]
    if {$extra > 0} {
        set box [$inst getBBox]
        set x0 [$box xMax]
        set x1 [expr {$x0 + $extra}]
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {$other ne $inst && [[$other getMaster] getName] ni $fill_cells && [$other_box yMin] < [$box yMax] \
                    && [$other_box yMax] > [$box yMin] && [$other_box xMin] < $x1 && [$other_box xMax] > $x0} {
                error "eco: [$other getName] stands beside $inst_name, where $master_name needs the site"
            }
        }
        set kept {}
        foreach entry [dict_get_or $fill_by_row [$box yMin] {}] {
            lassign $entry fill f0 f1
            if {$f1 > $x0 && $f0 < $x1} {
                odb::dbInst_destroy $fill
                incr removed_fill
            } else {
                lappend kept $entry
            }
        }
        dict set fill_by_row [$box yMin] $kept
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend widened_nets [[$iterm getNet] getName]
            }
        }
    } elseif {$extra < 0} {
        error "eco: $master_name is narrower than $old at $inst_name"
    }
    $inst swapMaster $db_master
    lappend resized $inst_name
    puts "eco: $inst_name $old -> $master_name"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Only the tie nets are new. The router keeps standing wires, and every
# net whose pins changed or moved is routed again.
set new_shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
    }
    dict set new_shapes [$net getName] [lsort $pins]
}
set rerouted {}
dict for {name pins} $new_shapes {
    if {![dict exists $old_shapes $name] || [dict get $old_shapes $name] ne $pins || $name in $widened_nets} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $run_dir/reports/eco_drc.rpt \
    -verbose 1
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
# Spares added, fill taken out and put back, cells resized or moved, and
# nets routed again
set moved {}
set fill_added 0
set fill_gone 0
set new_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set new_names $name 1
    if {[dict exists $old_places $name]} {
        if {[lindex [dict get $old_places $name] 0] ne [$inst getLocation]} {
            lappend moved $name
        }
    } elseif {[[$inst getMaster] getName] in $fill_cells} {
        incr fill_added
    }
}
dict for {name entry} $old_places {
    if {![dict exists $new_names $name]} {
        incr fill_gone
    }
}
set record [open $run_dir/reports/eco_changes.txt w]
puts $record "fill removed $fill_gone"
puts $record "fill added $fill_added"
foreach {label names} [list added $spare_cells resized $resized moved $moved rerouted $rerouted] {
    puts $record "$label [llength $names]"
    foreach name [lsort $names] {
        puts $record "  $name"
    }
}
close $record
puts [exec cat $run_dir/reports/eco_changes.txt]

save_stage 10_eco
