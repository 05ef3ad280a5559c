# ------------------------------------------------------------------------------
# grade1050.tcl  Flow settings of the 1.05 GHz speed grade
# ------------------------------------------------------------------------------
# Sourced at the end of settings.tcl by the grade's build. Outline, pins,
# macro sites and power grid stay as released.

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The first ECO made the pixel mux's gates NAND2 cells, whose clock input is A
set synth_unused_pixel_gate {u_clocks.u_pix_gfmux.u_gate1 A Y}
