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
# Scan registers by domain
# ------------------------------------------------------------------------------
set domain_of_clock {core_clk core pix_120 pixel pix_90 pixel ring_clk ring}
set registers {core {} pixel {} ring {}}
foreach inst [$block getInsts] {
    if {![is_scan_register $inst]} {
        continue
    }
    set clocks [lmap clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
        get_name $clock
    }]
    set domains [lsort -unique [lmap clock $clocks { dict_get_or $domain_of_clock $clock "" }]]
    if {[llength $domains] != 1 || $domains eq ""} {
        error "scan stitch: [$inst getName] has clocks {$clocks}, not one domain"
    }
    dict lappend registers $domains $inst
}

# The register that an output feeds alone, through buffers and inverters
proc only_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return ""
        }
        set load  [lindex $loads 0]
        set owner [$load getInst]
        set master [[$owner getMaster] getName]
        if {[[$load getMTerm] getName] eq "D" && [is_scan_register $owner]} {
            return $owner
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return ""
        }
        set net [[$owner findITerm Y] getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Order and cut
# ------------------------------------------------------------------------------
set core_box    [$block getCoreArea]
set band_height [expr {$scan_band_height * $dbu}]
set chain_count [dict create core $scan_chains_core pixel $scan_chains_pixel ring $scan_chains_ring]

set chains {}
foreach domain {core pixel ring} {
    set members [dict get $registers $domain]
    array unset member
    foreach inst $members {
        set member($inst) 1
    }

    # Serpentine order over bands, falling-edge registers first
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set band [expr {int(($y - [$core_box yMin]) / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        set rising [expr {![string match SDFL* [[$inst getMaster] getName]]}]
        lappend keyed [list $rising $band $along $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lindex $entry 3
    }]

    # Synchronizer stages stay together: each follower moves behind its leader
    array unset follower
    array unset is_follower
    foreach inst $ordered {
        set next [only_successor $inst]
        if {$next ne "" && [info exists member($next)] && ![info exists is_follower($next)]} {
            set follower($inst) $next
            set is_follower($next) 1
        }
    }
    set units {}
    array unset placed
    foreach inst $ordered {
        if {[info exists is_follower($inst)]} {
            continue
        }
        set unit [list $inst]
        set placed($inst) 1
        while {[info exists follower([lindex $unit end])] && ![info exists placed($follower([lindex $unit end]))]} {
            set next $follower([lindex $unit end])
            lappend unit $next
            set placed($next) 1
        }
        lappend units $unit
    }

    # Registers that only feed each other in a ring have no leader
    foreach inst $ordered {
        if {![info exists placed($inst)]} {
            set unit [list $inst]
            set placed($inst) 1
            while {[info exists follower([lindex $unit end])] && ![info exists placed($follower([lindex $unit end]))]} {
                set next $follower([lindex $unit end])
                lappend unit $next
                set placed($next) 1
            }
            lappend units $unit
        }
    }

    # Equal shares, cut only between units
    set count  [dict get $chain_count $domain]
    set target [expr {double([llength $members]) / $count}]
    set domain_chains {}
    set chain {}
    set done  0
    foreach unit $units {
        lappend chain {*}$unit
        if {[llength $domain_chains] < $count - 1 && $done + [llength $chain] >= $target * ([llength $domain_chains] + 1)} {
            lappend domain_chains $chain
            incr done [llength $chain]
            set chain {}
        }
    }
    lappend domain_chains $chain
    foreach chain $domain_chains {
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

set report [open $run_dir/scan_chains.txt w]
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

    puts $report [format "%2d %-6s %6d %s %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
puts "scan stitch: [expr {$index}] chains"

save_stage 5_scan_stitch
