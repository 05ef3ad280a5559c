# ------------------------------------------------------------------------------
# clock_duty.tcl  Duty-cycle distortion of the pixel clocks at one corner
# ------------------------------------------------------------------------------

source flow/settings.tcl

set corner  $::env(DUTY_CORNER)
set report  $::env(DUTY_REPORT)
set mux_out [dict get $clock_roots pix_120]

foreach lib $lib_files($corner) {
    read_liberty $lib
}
read_verilog $::env(DUTY_NETLIST)
link_design $design_top

# Clocks, port drivers and derates only. Case analysis on the mux's enables
# would hold the release's clock gates open, and the timer then passes no
# rising edge through them.
set constraints_dir constraints
source $sdc_dir/clocks.sdc
source constraints/environment.sdc
set_propagated_clock [all_clocks]
read_spef $::env(DUTY_SPEF)

# ------------------------------------------------------------------------------
# Path from each port to the mux output
# ------------------------------------------------------------------------------
# Cells of the test selects and the glitch-free mux, and the tree's buffer at
# the port, stepped through in order of their inputs
proc on_clock_path {cell port} {
    set name [get_full_name $cell]
    if {[string match *_q* $name] || [string match *u_invert* $name]} {
        return 0
    }
    expr {[string match u_clocks.u_*_tmux.* $name] || [string match u_clocks.u_pix_gfmux.u_* $name]
          || $name eq "clkbuf_0_$port"}
}

proc clock_path {port target} {
    set pins {}
    set net [get_nets $port]
    for {set depth 0} {$depth < 12} {incr depth} {
        set next {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[on_clock_path $cell $port]} {
                set next [get_pins -of_objects $cell -filter "direction == output"]
                lappend ::path_inputs [get_full_name $load]
                break
            }
        }
        if {[llength $next] != 1} {
            return {}
        }
        lappend pins [get_full_name $next]
        if {[get_full_name $next] eq $target} {
            return $pins
        }
        set net [get_nets -of_objects $next]
    }
    return {}
}

# Arcs into the path from the cells' other inputs are cut, so that the
# arrivals are those of the clock alone and not of the enables that the
# clock itself launches.
proc cut_side_inputs {pins} {
    foreach pin $pins {
        set cell [get_cells -of_objects [get_pins $pin]]
        set output [get_property [get_pins $pin] lib_pin_name]
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_full_name $input] ni $::path_inputs} {
                set from [get_property $input lib_pin_name]
                if {![catch {set_disable_timing -from $from -to $output $cell}]} {
                    lappend ::cut_arcs [list $from $output $cell]
                }
            }
        }
    }
}

# Arrivals at a pin for the clock's rising and falling source edge, min and
# max, from the timer's report (ps)
proc arrivals {pin clock} {
    sta::redirect_string_begin
    report_arrival [get_pins $pin]
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp "^\\($clock (\\^|v)\\) r (\\S+) f (\\S+)" $line -> edge rise fall]} {
            set times [expr {$rise ne "---:---" ? $rise : $fall}]
            if {![regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $times -> early late]} {
                error "unparsed arrival line: $line"
            }
            dict set found [expr {$edge eq "^" ? "rise" : "fall"}] [list $early $late]
        }
    }
    if {![dict exists $found rise] || ![dict exists $found fall]} {
        error "no rise and fall arrival of $clock at $pin"
    }
    return $found
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# Distortion is how much longer the phase after the source's rising edge
# comes out than half the period: positive widens the high phase at the mux
# output and shortens the low one.
set out [open $report w]
set failed 0
set cut_arcs {}
foreach clock {pix_120 pix_90} {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set ::path_inputs {}
    set pins [clock_path $clock $mux_out]
    if {[llength $pins] == 0} {
        puts "FAIL $clock/$corner: no path from the port to $mux_out"
        set failed 1
        continue
    }
    cut_side_inputs $pins
    set found {}
    foreach pin $pins {
        if {[catch {arrivals $pin $clock} found]} {
            puts "FAIL $clock/$corner: $found"
            set failed 1
            set found {}
            break
        }
        set cell [get_cells -of_objects [get_pins $pin]]
        foreach side {0 1} label {min max} {
            set rise [lindex [dict get $found rise] $side]
            set fall [lindex [dict get $found fall] $side]
            set distortion [expr {$fall - $half - $rise}]
            puts $out [format "duty %-8s %-8s %-4s %-44s %-22s rise %8.2f fall %8.2f distortion %6.2f" \
                $clock $corner $label $pin [get_property $cell ref_name] $rise [expr {$fall - $half}] $distortion]
        }
    }
    foreach arc $::cut_arcs {
        lassign $arc from output cell
        unset_disable_timing -from $from -to $output $cell
    }
    set ::cut_arcs {}
    if {$found eq {}} {
        continue
    }
    foreach side {0 1} label {min max} {
        set rise [lindex [dict get $found rise] $side]
        set fall [lindex [dict get $found fall] $side]
        set distortion [expr {$fall - $half - $rise}]
        puts $out [format "mux_output %s %s %s distortion_ps %.2f high_ns %.4f low_ns %.4f" \
            $clock $corner $label $distortion [expr {($half + $distortion) / 1000.0}] \
            [expr {($half - $distortion) / 1000.0}]]
    }
}
close $out
puts [exec cat $report]
exit $failed
