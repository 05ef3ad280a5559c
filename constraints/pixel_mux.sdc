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
        # pixel tree carries exactly one of the two. The kit's registers have
        # only QN, which carries the inverted value.
        set_case_analysis [expr {!$value}] [get_pins -of_objects $cell -filter "name == QN"]
    }
}
