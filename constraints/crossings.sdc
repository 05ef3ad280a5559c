# ------------------------------------------------------------------------------
# crossings.sdc  Bounds between the functional clock domains
# ------------------------------------------------------------------------------
# Every crossing goes through a synchronizer, a held register set or a
# handshake. The data path of each is bounded by one core period, so that a
# Gray pointer never spans more than one core cycle of skew. The refresh
# clocks cross only inside the glitch-free mux, between its enable halves.

foreach from {core_clk pix_120 pix_90 ring_clk} {
    foreach to {core_clk pix_120 pix_90 ring_clk} {
        if {$from eq $to} continue

        # Asynchronous crossing: bounded by one core period, clock latency
        # ignored because the two trees are unrelated.
        set_max_delay $rtc_core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]

        # Asynchronous crossing: a hold check between unrelated clocks has no
        # meaning, and the synchronizer absorbs any arrival.
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
