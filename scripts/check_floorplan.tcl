# ------------------------------------------------------------------------------
# check_floorplan.tcl  Placed design held to the floorplan and scan plan
# ------------------------------------------------------------------------------
# Reads the placed DEF named by CHECK_DEF and the flow's settings, prints one
# PASS or FAIL line per item and exits 1 if any item fails.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set failures 0

proc verdict {ok item detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set centre_x [expr {($core_llx + $core_urx) / 2}]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set width  [expr {$core_urx - $core_llx}]
set height [expr {$core_ury - $core_lly}]
set aspect [expr {$width / $height}]
verdict [expr {abs($aspect - $core_aspect) <= $check_aspect_tolerance * $core_aspect}] aspect \
    [format "%.3f (width %.2f, height %.2f um, target %.2f)" $aspect $width $height $core_aspect]

# A derivative's die against its goal
if {[info exists floorplan_die_max]} {
    set die_box [$block getDieArea]
    set die_area [expr {[um [$die_box dx]] * [um [$die_box dy]]}]
    verdict [expr {$die_area <= $floorplan_die_max}] die_area \
        [format "%.0f um2 (%.2f x %.2f um, at most %.0f)" $die_area [um [$die_box dx]] [um [$die_box dy]] $floorplan_die_max]
}

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($width * $height)}]
verdict [expr {abs($utilization - $core_utilization) <= $check_utilization_tolerance}] utilization \
    [format "%.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# Threshold flavours: registers LVT, SLVT on at most a share of the cells
set logic_cells 0
set slvt_cells 0
set other_registers {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr logic_cells
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name] && ![string match *_L $name]} {
        lappend other_registers [$inst getName]
    }
}
set share [expr {double($slvt_cells) / max(1, $logic_cells)}]
verdict [expr {$share <= $check_slvt_share}] slvt_share [format "%.1f%% of %d cells (at most %.0f%%)" \
    [expr {100 * $share}] $logic_cells [expr {100 * $check_slvt_share}]]
verdict [expr {![llength $other_registers]}] register_flavour "[llength $other_registers] registers or clock gates not LVT"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Pins of both SRAM masters lie on their west edge, so R0 faces west and MY
# faces east.
set rams {}
set fifos {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128   { lappend rams $inst }
        fakeregfile_64x64 { lappend fifos $inst }
    }
}

set ram_top 0.0
set window_east 0.0
set tables_west $core_urx
foreach inst $rams {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set llx [um [$box xMin]]
    set urx [um [$box xMax]]
    set ram_top [expr {max($ram_top, [um [$box yMax]])}]
    set flush [expr {abs([um [$box yMin]] - $core_lly) < 0.001}]
    verdict [expr {$orient in {R0 MY} && $flush}] macro_row/$name "orientation $orient, on the south edge $flush"
    if {[string match u_window.* $name]} {
        set window_east [expr {max($window_east, $urx)}]
        verdict [expr {$urx <= $centre_x}] macro_side/$name "west of centre"
    } else {
        set tables_west [expr {min($tables_west, $llx)}]
        verdict [expr {$llx >= $centre_x}] macro_side/$name "east of centre"
    }

    # The pin edge faces a channel of at least the planned width
    if {$orient eq "R0"} {
        set pin_x $llx
        set room $llx
        set edge $core_llx
    } else {
        set pin_x $urx
        set room [expr {$core_urx - $urx}]
        set edge $core_urx
    }
    set channel [expr {abs($pin_x - $edge)}]
    foreach other $rams {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {$orient eq "R0" && [um [$other_box xMax]] <= $llx + 0.001} {
            set channel [expr {min($channel, $llx - [um [$other_box xMax]])}]
        }
        if {$orient eq "MY" && [um [$other_box xMin]] >= $urx - 0.001} {
            set channel [expr {min($channel, [um [$other_box xMin]] - $urx)}]
        }
    }
    verdict [expr {$channel >= $macro_channel - 0.001}] macro_channel/$name [format "%.2f um before the pins" $channel]
}

foreach inst $fifos {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set above  [expr {[um [$box yMin]] >= $ram_top}]
    if {[string match u_ingress.* $name]} {
        set ok [expr {$orient eq "MY" && abs([um [$box xMin]] - $core_llx) < 0.001 && $above}]
        verdict $ok fifo/$name "orientation $orient, west edge, above the row $above"
    } else {
        set ok [expr {$orient eq "R0" && abs([um [$box xMax]] - $core_urx) < 0.001 && $above}]
        verdict $ok fifo/$name "orientation $orient, east edge, above the row $above"
    }
}

# Keep-outs: no cell closer to a macro than the halo
set intruders 0
set macro_boxes [lmap inst [concat $rams $fifos] { $inst getBBox }]
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
            [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] keep_out "$intruders cells inside a macro halo of $macro_halo um"

# Macros block M1 to M4 only
foreach master_name $sram_masters {
    set layers {}
    foreach obstruction [[[ord::get_db] findMaster $master_name] getObstructions] {
        lappend layers [[$obstruction getTechLayer] getName]
    }
    set layers [lsort -unique $layers]
    verdict [expr {$layers eq [lsort $macro_block_layers]}] macro_layers/$master_name "blocks {$layers}"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                         [[$box getTechLayer] getName]]
        }
    }
    return {}
}

set die [$block getDieArea]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]
proc side_of {x y} {
    if {$y >= $::die_ury - 0.5} { return north }
    if {$y <= 0.5} { return south }
    if {$x <= 0.5} { return west }
    if {$x >= $::die_urx - 0.5} { return east }
    return inside
}

set wanted {}
foreach {patterns side} [list $pins_north_west north_west $pins_north_east north_east \
        $pins_north_centre north_centre $pins_west west $pins_east east \
        $pins_south south $pins_south_centre south_centre] {
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && ![dict exists $wanted [$bterm getName]]} {
                dict set wanted [$bterm getName] $side
            }
        }
    }
}

set misplaced {}
set bad_layer {}
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_place $bterm] x y layer
    if {$x eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    set side [side_of $x $y]
    set want [expr {[dict exists $wanted $name] ? [dict get $wanted $name] : "none"}]
    set ok 0
    switch $want {
        north_west   { set ok [expr {$side eq "north" && $x < $centre_x}] }
        north_east   { set ok [expr {$side eq "north" && $x > $centre_x}] }
        north_centre { set ok [expr {$side eq "north" && abs($x - $centre_x) <= $check_centre_tolerance}] }
        south_centre { set ok [expr {$side eq "south" && $x > $window_east && $x < $tables_west}] }
        default      { set ok [expr {$side eq $want}] }
    }
    if {!$ok} {
        lappend misplaced "$name ($want, found $side)"
    }
    set allowed [expr {$side in {north south} ? $pin_layer_ns : $pin_layer_ew}]
    if {$layer ne $allowed} {
        lappend bad_layer "$name $layer"
    }
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit [expr {$side in {north south} ? $x : $y}]]
    }
}
verdict [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
verdict [expr {![llength $bad_layer]}] pin_layers "[llength $bad_layer] off their layer [lrange $bad_layer 0 4]"

set unordered {}
dict for {bus bits} $buses {
    set positions [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
    if {$positions ne [lsort -real -increasing $positions] && $positions ne [lsort -real -decreasing $positions]} {
        lappend unordered $bus
    }
}
verdict [expr {![llength $unordered]}] pin_order "[llength $unordered] buses out of bit order {$unordered}"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
lassign [split $signal_layers -] lowest highest
set top_level [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [odb::dbWire_getShapes $wire] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
verdict [expr {$above == 0 && $highest eq "M7"}] routing_layers "signals on $signal_layers, $above shapes above $highest"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A register's domain is the clock unit output that its clock net comes from,
# through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match u_clocks.u_core_tmux* [$inst getName]]} { return core }
        if {[string match u_clocks.u_pix_gfmux* [$inst getName]]} { return pixel }
        if {[string match u_clocks.u_ring_tmux* [$inst getName]]} { return ring }
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "[$inst getName]"
        }
    }
    return unknown
}

proc sole_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return ""
        }
        set load  [lindex $loads 0]
        set owner [$load getInst]
        set master [[$owner getMaster] getName]
        if {[[$load getMTerm] getName] eq "D" && [string match $::scan_registers $master]} {
            return $owner
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return ""
        }
        set net [[$owner findITerm Y] getNet]
    }
    return ""
}

# SI pins and ports that a net reaches through buffers and inverters
proc scan_reach {net} {
    set inputs {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $iterm
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set out [[[$iterm getInst] findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            }
        }
    }
    list $inputs $ports
}

# Spare flops are tied off and stay off the chains
set scan_cells {}
foreach inst [$block getInsts] {
    if {[string match $scan_registers [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict set scan_cells [$inst getName] $inst
    }
}

set on_chain {}
set domain_lengths {core {} pixel {} ring {}}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set problems {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    set ends_out 0
    while {$net ne "NULL" && [llength $members] <= [dict size $scan_cells]} {
        lassign [scan_reach $net] inputs ports
        if {[llength $inputs] > 1} {
            lappend problems "fork after [$net getName]"
        }
        if {"scan_out\[$index\]" in $ports} {
            set ends_out 1
        }
        if {![llength $inputs]} {
            break
        }
        set next [[lindex $inputs 0] getInst]
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    if {!$ends_out} {
        lappend problems "does not reach scan_out\[$index\]"
    }

    set domains {}
    foreach inst $members {
        dict set on_chain [$inst getName] $index
        dict incr domains [clock_root [$inst findITerm CLK]]
        foreach pattern $scan_excluded {
            if {[string match $pattern [$inst getName]]} {
                lappend problems "holds [$inst getName], which stays off the chains"
            }
        }
    }
    if {[dict size $domains] != 1} {
        lappend problems "crosses domains {$domains}"
    }
    set domain [lindex [dict keys $domains] 0]
    if {[dict exists $domain_lengths $domain]} {
        dict lappend domain_lengths $domain [llength $members]
    }

    # A synchronizer stage is followed by the register that it alone feeds,
    # so a synchronizer's first stage feeds nothing but its second stage
    set position 0
    foreach inst $members {
        if {![string match $synchronizer_registers [string map {\\ {}} [$inst getName]]]} {
            incr position
            continue
        }
        set successor [sole_successor $inst]
        if {$successor ne "" && [clock_root [$successor findITerm CLK]] eq $domain} {
            set found [lsearch -exact $members $successor]
            if {$found != $position + 1 && !($found >= 0 && $found <= $position)} {
                lappend problems "[$inst getName] is not followed by its only reader"
            }
        }
        incr position
    }
    verdict [expr {![llength $problems]}] chain/$index "$domain, [llength $members] registers [lrange $problems 0 2]"
}

set off_chain [expr {[dict size $scan_cells] - [dict size $on_chain]}]
verdict [expr {$off_chain == 0}] chain_cover "$off_chain scan registers on no chain"

foreach {domain count} [list core $scan_chains_core pixel $scan_chains_pixel ring $scan_chains_ring] {
    set lengths [dict get $domain_lengths $domain]
    set ok [expr {[llength $lengths] == $count}]
    if {$ok && $count > 1} {
        set mean [expr {[tcl::mathop::+ {*}$lengths] / double($count)}]
        set ok [expr {[tcl::mathfunc::max {*}$lengths] <= $mean * (1 + $check_chain_spread) &&
                      [tcl::mathfunc::min {*}$lengths] >= $mean * (1 - $check_chain_spread)}]
    }
    verdict $ok chains/$domain "[llength $lengths] chains of {$lengths} registers, $count planned"
}

# Shift time follows the longest chain
set lengths [concat {*}[dict values $domain_lengths]]
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set longest [tcl::mathfunc::max {*}$lengths]
verdict [expr {$longest <= $mean * (1 + $check_chain_spread)}] chains/longest \
    [format "longest %d registers, %.1f%% over the mean of %.1f" $longest [expr {100.0 * ($longest / $mean - 1)}] $mean]

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
