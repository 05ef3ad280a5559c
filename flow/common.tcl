# ------------------------------------------------------------------------------
# common.tcl  Steps shared by the layout stages
# ------------------------------------------------------------------------------
# Every stage runs from the repository root, reads its inputs from RUN_DIR
# and writes its checkpoint there.

source [file join [file dirname [info script]] settings.tcl]

set run_dir $::env(RUN_DIR)
set_thread_count $::env(THREADS)

proc read_libraries {} {
    foreach lib $::lib_files(slow) {
        read_liberty $lib
    }
    set_dont_use $::dont_use_cells
}

proc open_stage {stage} {
    read_libraries
    read_db $::run_dir/$stage.odb
    set_routing_layers -signal $::signal_layers
}

# Slow and fast corners for the stages from the clock tree on. The SRAM
# views are typical only, so the same file serves both corners and the
# constraints derate it.
proc read_corner_libraries {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::lib_files($corner) {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::dont_use_cells
}

proc open_corner_stage {stage {corners {slow fast}}} {
    read_corner_libraries $corners
    read_db $::run_dir/$stage.odb
    set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
}

proc read_constraints {{mode ""}} {
    if {$mode eq ""} {
        set mode $::flow_mode
    }
    read_sdc constraints/$mode.sdc
    source $::platform_dir/setRC.tcl
    if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
        source $::env(LAYOUT_HOOK)
    }
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# The loads that a hold buffer serves, past the other new buffers behind it
proc hold_causes {inst new} {
    set causes {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set owner [$load getInst]
            if {[[$owner getMaster] isBlock]} {
                lappend causes macro
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend causes scan
            } elseif {[dict exists $new [$owner getName]]} {
                lappend causes {*}[hold_causes $owner $new]
            } else {
                lappend causes other
            }
        }
    }
    return [lsort -unique $causes]
}

# Buffers added since the names in before, each counted once under its
# first cause: SRAM inputs, then scan inputs, then any other pin
proc write_hold_buffers {before path} {
    set new {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set new [$inst getName] $inst
        }
    }
    set counts {macro 0 scan 0 other 0}
    dict for {name inst} $new {
        set causes [hold_causes $inst $new]
        foreach cause {macro scan other} {
            if {$cause in $causes} {
                dict incr counts $cause
                break
            }
        }
    }
    set lines [list [format "%-14s %8s" cause buffers]]
    foreach {label cause} {"macro inputs" macro "scan shift" scan other other} {
        lappend lines [format "%-14s %8d" $label [dict get $counts $cause]]
    }
    lappend lines [format "%-14s %8d" total [dict size $new]]
    file mkdir [file dirname $path]
    set report [open $path w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}

# In scan shift every register runs on scan_clk, so the paths between the
# domains' trees, which the functional modes leave untimed for hold, meet
# at one edge. The session's constraints are replaced by those of shift, so
# this comes last among a stage's repairs.
proc repair_shift_hold {estimate margin report} {
    set_mode shift
    read_constraints shift
    estimate_parasitics $estimate
    set before [instance_names]
    repair_timing -hold -hold_margin $margin
    write_hold_buffers $before $report
}

proc save_stage {stage} {
    write_db $::run_dir/$stage.odb
    write_def $::run_dir/$stage.def
}

# Snap a length in um up to a multiple of a pitch
proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

proc dict_get_or {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

# Names of the instances of one macro master
proc get_macros {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc is_scan_excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Port bits matching the patterns, bus by bus in pattern order, each bus in
# ascending bit order
proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
                if {$bit eq ""} {
                    set bit 0
                }
                lappend found [list $bus $bit $name]
            }
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

# Scan registers keep their kind through repair, which may resize them
proc is_scan_register {inst} {
    expr {[string match $::scan_registers [[$inst getMaster] getName]]}
}
