# ------------------------------------------------------------------------------
# pixel.sdc  Pixel and frame sync ports on the refresh clock
# ------------------------------------------------------------------------------
# rtc_pixel_clock names the refresh clock of the mode (pix_120 or pix_90).

set outside [at_mean_arrival $rtc_pixel_clock]
set period  [get_property [get_clocks $rtc_pixel_clock] period]

#              ports             input  output  (share of the period)
foreach {pattern input output} {
               pixin_*           0.45   -
               pixout_*          -      0.40
               fs_vsync_in       0.50   -
               fs_vsync_out      -      0.50
} {
    if {$input ne "-"} {
        set_input_delay {*}$outside -max [expr {$input * $period}] [get_ports $pattern]
        set_input_delay {*}$outside -min 0 [get_ports $pattern]
    }
    if {$output ne "-"} {
        set_output_delay {*}$outside -max [expr {$output * $period}] [get_ports $pattern]
        set_output_delay {*}$outside -min 0 [get_ports $pattern]
    }
}
