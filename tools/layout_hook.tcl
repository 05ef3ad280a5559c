# ------------------------------------------------------------------------------
# layout_hook.tcl  laypnr settings sourced after the constraints
# ------------------------------------------------------------------------------

# Timing, repair and reports aim at what sign-off will read
set_signoff_aim
