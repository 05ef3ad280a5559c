# ------------------------------------------------------------------------------
# mux_enable_timing.tcl  Gating checks at the pixel mux's NAND enables
# ------------------------------------------------------------------------------

source flow/settings.tcl

set corner $::env(MUX_CORNER)
set report $::env(MUX_REPORT)

foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_verilog $::env(MUX_NETLIST)
link_design $design_top

# Clocks, port drivers and derates, with the test inputs held at 0. The
# enable registers stay free of case analysis, so that their paths reach the
# gates and both pixel clocks pass the mux.
set constraints_dir constraints
source $sdc_dir/clocks.sdc
source constraints/environment.sdc
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(MUX_SPEF)

# The gates are plain NAND2 cells, so the timer infers their checks where
# the clock meets the enable, with zero setup and hold margin.
sta::set_gated_clk_checks_enabled 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
#          gate      enable  clock
set gates {
           u_gate0   B       pix_120
           u_gate1   B       pix_90
}

# Path report to the enable pin, then its endpoint, edges and slack. Fails
# with a message unless the path ends in a gating check of the given clock.
proc gating_check {pin clock delay} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -to [get_pins $pin] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1
    set text [sta::redirect_string_end]
    puts $::out $text

    if {![regexp {Endpoint: \S+\s+\((rising|falling) clock gating-check end-point clocked by (\S+)\)} \
              $text -> active endpoint_clock]} {
        error "no clock gating [dict get {max setup min hold} $delay] check"
    }
    if {$endpoint_clock ne $clock} {
        error "gating check clocked by $endpoint_clock instead of $clock"
    }
    set edges [regexp -all -inline {clock \S+ \((rise|fall) edge\)} $text]
    if {[llength $edges] != 4} {
        error "launch and capture edges not found"
    }
    if {![regexp -line {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)$} $text -> slack]} {
        error "slack cannot be read"
    }
    list [lindex $edges 1] [lindex $edges 3] $slack
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc summary {line} {
    puts $line
    puts $::out $line
}

set out [open $report w]
set failed 0
if {"[sta::unit_scale_abbreviation time][sta::unit_suffix time]" ne "ps"} {
    puts "FAIL $corner: report time unit is not ps"
    set failed 1
}

foreach {gate enable clock} $gates {
    set pin u_clocks.u_pix_gfmux.$gate/$enable
    set slacks {}
    foreach delay {max min} role {setup hold} {
        if {[catch {gating_check $pin $clock $delay} result]} {
            puts "FAIL $gate $corner: $result"
            set failed 1
            continue
        }
        lassign $result launch capture slack
        summary [format "check %s %s clock %s launch %s capture %s slack_ps %.1f corner %s" \
            $gate $role $clock $launch $capture $slack $corner]
        if {$slack < 0} {
            puts "FAIL $gate $corner: $role slack $slack ps is negative"
            set failed 1
        }
        dict set slacks $role $slack
    }
    if {[dict size $slacks] == 2} {
        summary [format "gate %s setup_slack_ps %.1f hold_slack_ps %.1f corner %s" \
            $gate [dict get $slacks setup] [dict get $slacks hold] $corner]
    }
}
close $out
exit $failed
