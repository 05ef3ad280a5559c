# ------------------------------------------------------------------------------
# full.tcl  Flow settings of the full-size layout at 1.0 GHz
# ------------------------------------------------------------------------------
# Release 1.0's outline, macro sites, pins and power grid, from the same
# scripts and settings

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
set spare_plan          [file join [file dirname [info script]] full_spare_plan.txt]
