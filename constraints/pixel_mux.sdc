# ------------------------------------------------------------------------------
# pixel_mux.sdc  Refresh clock chosen at the glitch-free mux
# ------------------------------------------------------------------------------
# rtc_pixel_clock names the refresh clock that the mode passes.

foreach {register value} [list \
        enable0_q [expr {$rtc_pixel_clock eq "pix_120"}] \
        enable1_q [expr {$rtc_pixel_clock eq "pix_90"}]] {
    set cell {}
    foreach candidate [get_cells u_clocks.u_pix_gfmux.$register*] {
        if {[llength [get_pins -quiet -of_objects $candidate -filter "name == CLK"]]} {
            set cell $candidate
        }
    }
    if {[get_property $cell ref_name] eq "register"} {
        # The mux's enable registers select the mode's refresh clock, so the
        # pixel tree carries exactly one of the two. Before mapping the
        # register shows its true output as Q.
        set_case_analysis $value [get_pins -of_objects $cell -filter "name == Q"]
    } else {
        # The mux's enable registers select the mode's refresh clock, so the
        # pixel tree carries exactly one of the two. The mapped registers
        # have only QN, which carries the inverted value.
        set_case_analysis [expr {!$value}] [get_pins -of_objects $cell -filter "name == QN"]
    }
}

# The fourth ECO's mux hands its inputs over through a select and a busy
# register each. Where both first stages set together, the second stage of
# the faster input must see the other input's busy within the 1.122 ns
# between the two refresh periods, so each busy crossing is held to 500 ps.
# Earlier layouts have no select register, and nothing is added for them.
if {[llength [get_cells -quiet u_clocks.u_pix_gfmux.select_seen*]]} {
    set busy_registers [get_cells -quiet u_clocks.u_pix_gfmux.busy*]
    if {[llength $busy_registers] != 2} {
        error "pixel_mux.sdc: [llength $busy_registers] busy registers in the mux hand-over, where two are expected"
    }
    set_max_delay 500 -ignore_clock_latency -from $busy_registers \
        -to [get_cells {u_clocks.u_pix_gfmux.enable* u_clocks.u_pix_gfmux.busy*}]
}
