# ------------------------------------------------------------------------------
# compact.tcl  Flow settings of the compact derivative
# ------------------------------------------------------------------------------
# Sourced after derivative.tcl by the derivative's build, which takes the
# 1.0 GHz constraints.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline follows the die goal, not the release's 54% rule. The cores
# are written as fixed sizes on the 0.432 x 2.16 um grid, 1.5:1 with a
# logic band of at least 45 um above the 84 um macros, because a
# utilization rounds up over the goal. OUTLINE builds a candidate of the
# outline study in a folder of its own.
set compact_outlines {
    a  {200.88 133.92}
    b  {197.64 131.76}
    c  {194.40 129.60}
}
set compact_outline     a
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
    set compact_outline $::env(OUTLINE)
}
set core_frozen_size    [dict get $compact_outlines $compact_outline]
set floorplan_die_max   28755

# The south pins keep release 1.0's order, east of the pixel clock pins
set pins_south_after_centre 1

# Placed utilization that the floorplan check holds: cells, taps, spares
# and macros over the core of outline a
set core_utilization    0.69

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
set spare_plan          [file join [file dirname [info script]] compact_spare_plan.txt]

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------
# Shift hold cells on crossing D pins can break a functional crossing's
# one-period bound, which shift mode does not time. With the south pins
# beside the pixel clock pins, shift hold took 809 such cells at the tree
# stage, and four more at global route put a ring-to-pixel crossing 44 ps
# past the bound.
set route_setup_after_shift 1
