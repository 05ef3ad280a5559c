# ------------------------------------------------------------------------------
# grade1050.tcl  Flow settings of the 1.05 GHz speed grade
# ------------------------------------------------------------------------------
# Sourced at the end of settings.tcl by the grade's build. Outline, macro
# sites and power grid stay as released, and make hands the floorplan the
# released floorplan's DEF, from which every pin is taken.

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The first ECO made the pixel mux's gates NAND2 cells, whose clock input is A
set synth_unused_pixel_gate {u_clocks.u_pix_gfmux.u_gate1 A Y}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The pixel clock path up to the mux output keeps the first ECO's masters,
# which were chosen from the timer for an undistorted duty cycle. The tree
# builder sizes each functional pass gate up (NAND2xp5 to NAND2x2, +7 ps of
# distortion at SS), so those gates get their masters back after the tree.
# The test gates stay free: held, they kept scan_clk's wire to the cluster
# unbuffered, and the shift hold misses between the domains grew from 60 to
# 200 ps.
set clock_path_cells {
    u_clocks.u_pix120_tmux.u_pass
    u_clocks.u_pix90_tmux.u_pass
    u_clocks.u_pix_gfmux.u_gate0
    u_clocks.u_pix_gfmux.u_gate1
    u_clocks.u_pix_gfmux.u_combine
}

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------
# With the released pins, shift hold repair turned the axi_awready input
# buffer into a delay cell, and every AXI write path through it lost 124 ps
# of setup. The AXI ports keep their own buffers out of hold repair.
set hold_kept_ports {axi_*}
