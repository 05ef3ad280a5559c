# ------------------------------------------------------------------------------
# derivative.tcl  Flow settings of the hand-off RTL's new layouts
# ------------------------------------------------------------------------------
# Sourced at the end of settings.tcl, after a grade's settings and before
# the derivative's own, by every layout of the RTL with all patches of eco/.

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The first ECO made the pixel mux's gates NAND2 cells, whose clock input is A
set synth_unused_pixel_gate {u_clocks.u_pix_gfmux.u_gate1 A Y}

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

# The mux's combine cell always drives one delay buffer. Where the balance
# needed none, it drove the pixel tree's BUFx16f root, whose load slowed its
# rise 2 ps more than its fall, and the annotated high phase at SS fell to
# 1.6801 ns on the compact (runs F17 and F18).
set clock_delay_least   {pix_120 1}

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------
# The AXI ports keep their own buffers out of hold repair, so that a shift
# hold fix on one input does not slow every functional path through it
set hold_kept_ports {axi_*}

# The scan_en and scan_mode trees are repaired for slew at the last stage
# with their case analysis taken off. Placement builds them by load and
# fanout only, and on the full-size layouts sign-off found 0.338 ns and
# 0.359 ns at SS against its 0.32 ns limit behind two INVx1 drivers.
set route_test_slews    1

# The routed repairs aim above the sign-off figures of release 1.8. The
# sign-off timer reads the SRAM address hold about 2.4 ps below the flow,
# and the AXI READY paths were left at whatever slack placement gave them
# once they cleared the stock 10 ps.
set route_setup_margin  40
set route_hold_margin   6
