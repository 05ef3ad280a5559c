# ------------------------------------------------------------------------------
# scan_idle.sdc  Scan ports in the functional modes
# ------------------------------------------------------------------------------
# The scan ports carry nothing in the functional modes. Each is still timed
# on the clock of its chain at half the period, so that no endpoint is left
# unconstrained: chains 0 to 12 run on core_clk, chains 13 and 14 on the
# refresh clock and chain 15 on ring_clk.

foreach {first last clock} [list 0 12 core_clk 13 14 $rtc_pixel_clock 15 15 ring_clk] {
    set outside [at_mean_arrival $clock]
    set half    [expr {0.5 * [get_property [get_clocks $clock] period]}]
    for {set bit $first} {$bit <= $last} {incr bit} {
        set_input_delay  {*}$outside -max $half [get_ports "scan_in\[$bit\]"]
        set_input_delay  {*}$outside -min 0     [get_ports "scan_in\[$bit\]"]
        set_output_delay {*}$outside -max $half [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$outside -min 0     [get_ports "scan_out\[$bit\]"]
    }
}
