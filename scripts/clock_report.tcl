# ------------------------------------------------------------------------------
# clock_report.tcl  Skew and insertion of the clock trees
# ------------------------------------------------------------------------------
# Environment: CLOCK_DB and CLOCK_SPEF (the routed layout), CLOCK_MODE
# (func120 or func90), and CLOCK_LIMITS, a Tcl file that may set
# clock_limits in place of the flow's settings.

source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
    source $::env(CLOCK_LIMITS)
}
set mode $::env(CLOCK_MODE)
set failures 0

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item $detail"
    } else {
        puts "FAIL $item $detail"
        incr ::failures
    }
}

# ------------------------------------------------------------------------------
# Layout at SS
# ------------------------------------------------------------------------------
foreach lib $lib_files(slow) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc

# ------------------------------------------------------------------------------
# Sinks by domain
# ------------------------------------------------------------------------------
# Sinks are the clock pins of registers and SRAMs. Clock gates are left out,
# and so are the glitch-free mux's own enable registers, which sit ahead of
# the pixel tree on the raw refresh clocks.
set pixel_clock [expr {$mode eq "func90" ? "pix_90" : "pix_120"}]
set domain_of [dict create core_clk core_clk $pixel_clock pixel ring_clk ring_clk]
set arrivals {core_clk {} pixel {} ring_clk {}}

foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match $pixel_mux.* $name]} {
        continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} {
            set gate 1
        }
    }
    if {$gate} {
        continue
    }

    # The late arrival of the rising source edge at the pin
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
        if {[dict exists $domain_of $clock]} {
            dict lappend arrivals [dict get $domain_of $clock] [list $late $name]
        }
    }
}

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------
# Insertion is the latest arrival at a sink, skew the spread of the late
# arrivals, both at SS with the constraints' derates.
foreach domain [dict keys $clock_limits] {
    set sinks [lsort -real -index 0 [dict get $arrivals $domain]]
    if {![llength $sinks]} {
        verdict 0 $domain/$mode/sinks "no sink reached"
        continue
    }
    lassign [lindex $sinks 0] first first_pin
    lassign [lindex $sinks end] last last_pin
    set skew [expr {$last - $first}]
    set skew_limit [dict get $clock_limits $domain skew]
    verdict [expr {$skew <= $skew_limit}] $domain/$mode/skew \
        [format "%.1f ps (limit %s) over %d sinks, %s to %s" $skew $skew_limit [llength $sinks] $first_pin $last_pin]
    if {[dict exists $clock_limits $domain insertion]} {
        set insertion_limit [dict get $clock_limits $domain insertion]
        verdict [expr {$last <= $insertion_limit}] $domain/$mode/insertion \
            [format "%.1f ps (limit %s) at %s" $last $insertion_limit $last_pin]
    } else {
        puts [format "INFO %s/%s/insertion %.1f ps (no limit) at %s" $domain $mode $last $last_pin]
    }
}

exit [expr {$failures > 0}]
