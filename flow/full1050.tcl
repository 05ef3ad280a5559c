# ------------------------------------------------------------------------------
# full1050.tcl  Flow settings of the full-size layout at 1.05 GHz
# ------------------------------------------------------------------------------
# Sourced after the speed grade's settings. Release 1.0's outline, macro
# sites and power grid, with every pin taken from release 1.0's floorplan.

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
set spare_plan          [file join [file dirname [info script]] full_spare_plan.txt]

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------
# At 1.05 GHz the reset bound of 302 ps drew the setup repair into the
# rst_core_n net, which then met logic with no port buffer (run F14)
set kept_port_nets      {rst_core_n rst_pix_n rst_ring_n}

# The routed hold repair took the AXI ARREADY path from +16 to +4 ps in
# run F14, with buffers on the D pins that it shares with short paths
set route_hold_guard    1

# Detailed routing left the AXI write paths at +16 ps in run F17, which the
# last stage did not repair, as nothing missed
set route_setup_aim     1

# Sign-off read the SRAM write-enable hold 3 ps below the flow in run F17
# (+3.1 against +6.1 ps), so the routed hold repair aims 2 ps higher
set route_hold_margin   8
