# ------------------------------------------------------------------------------
# cell_slack.tcl  Worst setup and hold slack at every cell
# ------------------------------------------------------------------------------

source flow/settings.tcl

set mode   $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set table  $::env(SLACK_TABLE)

# Sign-off times registers and clock gates from its own copies of the SEQ
# libraries, whose gating arcs hold no condition on ENA and SE. Where a
# sign-off folder is named, those copies stand in for the kit's.
set seq_dir [expr {[info exists ::env(SLACK_SIGNOFF)] ?
                   [file join $::env(SLACK_SIGNOFF) liberty [string trimleft $lib_dir /]] : ""}]
foreach lib $lib_files($corner) {
    if {$seq_dir ne "" && [string match *_SEQ_* [file tail $lib]]} {
        set lib [file join $seq_dir [file tail $lib]]
        if {![file exists $lib]} {
            error "cell_slack: sign-off copy of the register library missing: $lib"
        }
    }
    read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $design_top
read_spef $::env(SLACK_SPEF)

# The mode's own constraints, read as sign-off reads them on a routed block
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# ------------------------------------------------------------------------------
# Slack table
# ------------------------------------------------------------------------------
# The worst slack through any signal pin of a cell, in ps, or "-" where no
# constrained path passes. A cell with no timed pin at all is still listed.
proc worst_pin_slack {cell property} {
    set worst ""
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin $property]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e9} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "-" : [format %.1f $worst]}
}

proc worst_slack_of {delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set worst_setup [worst_slack_of max]
set worst_hold  [worst_slack_of min]
if {$worst_setup eq "" || $worst_hold eq ""} {
    error "cell_slack: no timed path in $mode at $corner"
}

set out [open $table w]
puts $out "# cell_slack: mode $mode corner $corner worst setup $worst_setup hold $worst_hold"
puts $out "instance\tmaster\tsetup_ps\thold_ps"
set cells 0
set timed 0
foreach cell [get_cells *] {
    set setup [worst_pin_slack $cell slack_max]
    set hold  [worst_pin_slack $cell slack_min]
    puts $out "[get_full_name $cell]\t[get_property $cell ref_name]\t$setup\t$hold"
    incr cells
    if {$setup ne "-" || $hold ne "-"} {
        incr timed
    }
}
close $out
if {$timed == 0} {
    error "cell_slack: none of $cells cells is timed"
}
puts "cell_slack: $mode $corner cells $cells timed $timed worst setup $worst_setup hold $worst_hold"
