# ------------------------------------------------------------------------------
# path_groups.tcl  Setup and hold by path group of the data flow
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode   $::env(GROUPS_MODE)
set corner $::env(GROUPS_CORNER)
set report $::env(GROUPS_REPORT)

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
# Sign-off times registers and clock gates from its own copies of the SEQ
# libraries; where a sign-off folder is named, those copies are read.
set seq_dir [expr {[info exists ::env(GROUPS_SIGNOFF)] && $::env(GROUPS_SIGNOFF) ne "" ?
                   [file join $::env(GROUPS_SIGNOFF) liberty [string trimleft $lib_dir /]] : ""}]
foreach lib $lib_files($corner) {
    if {$seq_dir ne "" && [string match *_SEQ_* [file tail $lib]]} {
        set lib [file join $seq_dir [file tail $lib]]
        if {![file exists $lib]} {
            error "path_groups: sign-off copy of the register library missing: $lib"
        }
    }
    read_liberty $lib
}

# A routed netlist with its parasitics and clock tree, or a placed database
# with ideal clocks and wires estimated from the placement
if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_verilog $::env(GROUPS_NETLIST)
    link_design $design_top
    read_spef $::env(GROUPS_SPEF)
    read_sdc $sdc_dir/$mode.sdc
    set source "$::env(GROUPS_NETLIST), [file tail $::env(GROUPS_SPEF)]"
} else {
    read_db $::env(GROUPS_DB)
    read_sdc $sdc_dir/$mode.sdc
    source $platform_dir/setRC.tcl
    if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
        source $::env(LAYOUT_HOOK)
    }
    estimate_parasitics -placement
    set source "$::env(GROUPS_DB), wires estimated from the placement"
}
if {[info exists ::env(GROUPS_PROPAGATED)] && $::env(GROUPS_PROPAGATED)} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# The first rule that matches a path names its group: by ports, crossings,
# macro outputs and inputs, the encoder, then by capture clock.
set groups {
    axi_input     "AXI inputs"
    axi_output    "AXI outputs"
    port_input    "other inputs"
    port_output   "other outputs"
    gray          "Gray pointers"
    crossing      "other crossings"
    window_read   "window reads"
    table_word    "table words"
    fifo_read     "FIFO macro reads"
    sram_input    "SRAM inputs"
    encoder       "encoder loop"
    core          "core registers"
    pixel         "pixel registers"
    ring          "ring registers"
    scan          "scan registers"
}

proc instance_of {pin_name} {
    set slash [string last / $pin_name]
    expr {$slash < 0 ? "" : [string range $pin_name 0 [expr {$slash - 1}]]}
}

proc group_of {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    set start_port [expr {[get_property $start is_port] ? $start_name : ""}]
    set end_port   [expr {[get_property $end is_port] ? $end_name : ""}]
    set start_clock [get_property $path startpoint_clock]
    set end_clock   [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock   [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    set start_cell [instance_of $start_name]
    set end_cell   [instance_of $end_name]

    if {[string match axi_* $start_port]} { return axi_input }
    if {[string match axi_* $end_port]} { return axi_output }
    if {$start_port ne ""} { return port_input }
    if {$end_port ne ""} { return port_output }
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return [expr {[string match *gray_q* $start_cell] ? "gray" : "crossing"}]
    }
    if {[string match u_window.u_bank*.u_macro $start_cell]} { return window_read }
    if {[string match u_tables.u_*.u_macro $start_cell]} { return table_word }
    if {[string match u_*.u_ram.u_macro $start_cell]} { return fifo_read }
    if {[string match *.u_macro $end_cell]} { return sram_input }
    if {[string match u_encoder.* $start_cell] && [string match u_encoder.* $end_cell]} { return encoder }
    switch -glob -- $end_clock {
        core_clk { return core }
        pix_*    { return pixel }
        ring_clk { return ring }
        scan_clk { return scan }
    }
    error "path_groups: no group for $start_name -> $end_name ($start_clock -> $end_clock)"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
# Every timed endpoint, once, at its worst path. WNS is the worst slack of
# the group, TNS the sum of its negative slacks, in ps.
set out [open $report w]
puts $out "# path_groups: mode $mode corner $corner, $source"
puts $out [format "%-5s %-17s %9s %9s %11s %9s  %s" check group endpoints failing "TNS ps" "WNS ps" "worst path"]
foreach {delay check} {max setup min hold} {
    set table {}
    foreach {group label} $groups {
        dict set table $group [dict create count 0 failing 0 tns 0.0 worst "" path ""]
    }
    set paths 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e9} {
            continue
        }
        incr paths
        set group [group_of $path]
        set entry [dict get $table $group]
        dict incr entry count
        if {$slack < 0} {
            dict incr entry failing
            dict set entry tns [expr {[dict get $entry tns] + $slack}]
        }
        if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
            dict set entry worst $slack
            dict set entry path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
        dict set table $group $entry
    }
    if {$paths == 0} {
        error "path_groups: no timed $check path in $mode at $corner"
    }
    foreach {group label} $groups {
        set entry [dict get $table $group]
        if {[dict get $entry count] == 0} {
            continue
        }
        puts $out [format "%-5s %-17s %9d %9d %11.1f %9.1f  %s" $check $label [dict get $entry count] \
            [dict get $entry failing] [dict get $entry tns] [dict get $entry worst] [dict get $entry path]]
    }
}
close $out
puts "path_groups: $mode $corner written to $report"
