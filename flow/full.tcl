# ------------------------------------------------------------------------------
# full.tcl  Flow settings of the full-size layout at 1.0 GHz
# ------------------------------------------------------------------------------
# Release 1.0's outline, macro sites, pins and power grid, from the same
# scripts and settings

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
set spare_plan          [file join [file dirname [info script]] full_spare_plan.txt]

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------
# Sign-off read the AXI WREADY hold path 3.6 ps below the flow in run F16
# (+2.5 against +6.1 ps), so the routed hold repair aims 2 ps higher
set route_hold_margin   8
