# ------------------------------------------------------------------------------
# ring.sdc  Register ring ports on ring_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival ring_clk]
set half    [expr {0.5 * [get_property [get_clocks ring_clk] period]}]

set_input_delay  {*}$outside -max $half [get_ports ring_in_*]
set_input_delay  {*}$outside -min 0     [get_ports ring_in_*]
set_output_delay {*}$outside -max $half [get_ports ring_out_*]
set_output_delay {*}$outside -min 0     [get_ports ring_out_*]
