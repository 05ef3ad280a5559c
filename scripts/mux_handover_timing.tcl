# ------------------------------------------------------------------------------
# mux_handover_timing.tcl  Busy crossings of the pixel mux hand-over
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(THREADS)

set mode   $::env(HANDOVER_MODE)
set corner $::env(HANDOVER_CORNER)
foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_verilog $::env(HANDOVER_NETLIST)
link_design $design_top
read_spef $::env(HANDOVER_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc

if {"[sta::unit_scale_abbreviation time][sta::unit_suffix time]" ne "ps"} {
    puts "FAIL handover $mode $corner: report time unit is not ps"
    exit 1
}

# ------------------------------------------------------------------------------
# Busy crossings
# ------------------------------------------------------------------------------
# Each input's busy register must reach the other input's registers within
# the constraints' maximum delay, which the hold-off of the second stages
# needs. A mux without the two busy registers can set both enables.
set busy [get_cells -quiet u_clocks.u_pix_gfmux.busy*]
if {[llength $busy] != 2} {
    puts "FAIL handover $mode $corner: [llength $busy] busy registers, where the hand-over has two"
    exit 1
}

set failed 0
foreach cell $busy {
    set name [get_full_name $cell]
    with_output_to_variable text [list report_checks -from [get_pins $name/CLK] -path_delay max \
        -group_path_count 100 -endpoint_path_count 1 -fields {input_pins} -digits 1]
    set paths [regexp -all -inline -line {^Endpoint: (\S+)} $text]
    set slacks [regexp -all -inline -line {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)$} $text]
    set bounds [regexp -all -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+max_delay$} $text]
    set arrivals [regexp -all -inline -line {^\s*(-?[0-9]+\.[0-9]+)\s+data arrival time$} $text]
    if {[llength $paths] == 0 || [llength $slacks] != [llength $paths]} {
        puts "FAIL handover $mode $corner: no timed path from $name"
        set failed 1
        continue
    }
    if {$bounds != [llength $paths] / 2} {
        puts "FAIL handover $mode $corner: $bounds of [expr {[llength $paths] / 2}] paths from $name end at the maximum delay"
        set failed 1
    }
    set worst_slack 1e9
    foreach {- slack} $slacks {
        set worst_slack [expr {min($worst_slack, $slack)}]
    }
    set worst_arrival 0
    foreach {- arrival} $arrivals {
        set worst_arrival [expr {max($worst_arrival, $arrival)}]
    }
    puts [format "handover %s mode %s corner %s paths %d arrival_ps %.1f slack_ps %.1f" \
        $name $mode $corner [expr {[llength $paths] / 2}] $worst_arrival $worst_slack]
    if {$worst_slack < 0} {
        puts "FAIL handover $mode $corner: slack $worst_slack ps from $name is negative"
        set failed 1
    }
}
exit $failed
