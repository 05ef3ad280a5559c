# ------------------------------------------------------------------------------
# crossings.sdc  Bounds between the functional clock domains
# ------------------------------------------------------------------------------
# Every crossing goes through a synchronizer, a held register set or a
# handshake. The data path of each is bounded by one core period, so that a
# Gray pointer never spans more than one core cycle of skew. From the fourth
# ECO on, the busy crossings of the glitch-free mux are held to 500 ps by the
# pixel mux constraints, which name the registers and so take precedence.
# The refresh clocks cross only at the glitch-free mux, between its two
# halves. From the fourth ECO on, the pixel domain's refresh select also
# crosses into the select register of the input that the mode does not pass.

foreach from {core_clk pix_120 pix_90 ring_clk} {
    foreach to {core_clk pix_120 pix_90 ring_clk} {
        if {$from eq $to} continue

        # Asynchronous crossing: bounded by one core period, clock latency
        # ignored because the two trees are unrelated.
        set_max_delay $rtc_core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]

        # Asynchronous crossing: a hold check between unrelated clocks has no
        # meaning, because their edges keep no fixed phase.
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
