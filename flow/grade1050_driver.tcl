# ------------------------------------------------------------------------------
# grade1050_driver.tcl  Speed grade trial with the first ECO's enable driver
# ------------------------------------------------------------------------------
# Sourced after grade1050.tcl when make's ENABLE_DRIVER names a flavour. The
# grade's synthesis drives the 120 Hz gate's enable from a NAND2x1 (RVT),
# whose 70 ps slew the SDF gives the gate's output on both edges. The first
# ECO drove it from a NAND2x2 (LVT).
set clock_enable_masters [list u_clocks.u_pix_gfmux.u_gate0/B NAND2x2_ASAP7_75t_$::env(ENABLE_DRIVER)]
