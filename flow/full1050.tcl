# ------------------------------------------------------------------------------
# full1050.tcl  Flow settings of the full-size layout at 1.05 GHz
# ------------------------------------------------------------------------------
# Sourced after the speed grade's settings. Release 1.0's outline, macro
# sites and power grid, with every pin taken from release 1.0's floorplan.

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
set spare_plan          [file join [file dirname [info script]] full_spare_plan.txt]
