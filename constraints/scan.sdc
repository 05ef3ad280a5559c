# ------------------------------------------------------------------------------
# scan.sdc  Ports in scan shift
# ------------------------------------------------------------------------------
# In shift every register runs on scan_clk, and every port other than the
# clocks and the held inputs is timed against it with half a period outside
# the block.

set outside [at_mean_arrival scan_clk]
set half    [expr {0.5 * [get_property [get_clocks scan_clk] period]}]
set shift_inputs [all_inputs -no_clocks]
foreach held {core_clk pix_120 pix_90 ring_clk scan_clk scan_mode scan_en rst_*_n} {
    set shift_inputs [delete_from_list $shift_inputs [get_ports $held]]
}

set_input_delay  {*}$outside -max $half $shift_inputs
set_input_delay  {*}$outside -min 0     $shift_inputs
set_output_delay {*}$outside -max $half [all_outputs]
set_output_delay {*}$outside -min 0     [all_outputs]
