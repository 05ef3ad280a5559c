# ------------------------------------------------------------------------------
# compact.tcl  Flow settings of the compact derivative
# ------------------------------------------------------------------------------
# Sourced at the end of settings.tcl by the derivative's build, which takes
# the 1.0 GHz constraints.

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The first ECO made the pixel mux's gates NAND2 cells, whose clock input is A
set synth_unused_pixel_gate {u_clocks.u_pix_gfmux.u_gate1 A Y}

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
# Clock trees
# ------------------------------------------------------------------------------
# The pixel clock path up to the mux output keeps the masters of the
# netlist, which the tree builder would size up
set clock_path_cells {
    u_clocks.u_pix120_tmux.u_pass
    u_clocks.u_pix90_tmux.u_pass
    u_clocks.u_pix_gfmux.u_gate0
    u_clocks.u_pix_gfmux.u_gate1
    u_clocks.u_pix_gfmux.u_combine
}

# The enable drivers stand with the clock cluster
set clock_cluster_enables 1

# Each gate's enable driver takes the master of that gate's clock driver
# (the test mux's NAND2x2), so that the enable's slew at the gate output is
# the clock's and the clock arc sets the SDF's slew at both corners. The
# 90 Hz enable is a NOR, which takes the NOR of the same size.
set clock_enable_masters {
    u_clocks.u_pix_gfmux.u_gate0/B  NAND2x2_ASAP7_75t_SL
    u_clocks.u_pix_gfmux.u_gate1/B  NOR2x2_ASAP7_75t_SL
}

# Free sites each side of the mux's gates, combine cell and enable drivers
set pixel_mux_padding   4

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------
# The AXI ports keep their own buffers out of hold repair, so that a shift
# hold fix on one input does not slow every functional path through it
set hold_kept_ports {axi_*}

# Shift hold cells on crossing D pins can break a functional crossing's
# one-period bound, which shift mode does not time. With the south pins
# beside the pixel clock pins, shift hold took 809 such cells at the tree
# stage, and four more at global route put a ring-to-pixel crossing 44 ps
# past the bound.
set route_setup_after_shift 1
