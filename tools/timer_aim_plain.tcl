# ------------------------------------------------------------------------------
# timer_aim_plain.tcl  laypnr aim at sign-off by tables on routed wires
# ------------------------------------------------------------------------------

set_signoff_aim -plain
