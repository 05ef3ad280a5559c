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
