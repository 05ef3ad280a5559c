# ------------------------------------------------------------------------------
# axi.sdc  AXI4 master ports on core_clk
# ------------------------------------------------------------------------------
# The interconnect's port registers sit across the die, so 650 ps of each
# core cycle are spent outside the block on every AXI input and output.

set outside [at_mean_arrival core_clk]
set axi_inputs  [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]

set_input_delay  {*}$outside -max 650 $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max 650 $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs
