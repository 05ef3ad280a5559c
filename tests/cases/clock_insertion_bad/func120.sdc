# ------------------------------------------------------------------------------
# func120.sdc  The 120 Hz mode with its ring clock lost
# ------------------------------------------------------------------------------

set rtc_pixel_clock pix_120

#                          name       period
foreach {name period} {
                           core_clk   1000
                           pix_120    3367
                           pix_90     4489.3
} {
    create_clock -name $name -period $period [get_ports $name]
}

# Functional mode: the test clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: every scan register loads its D input.
set_case_analysis 0 [get_ports scan_en]

source constraints/pixel_mux.sdc
source constraints/environment.sdc
