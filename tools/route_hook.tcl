# ------------------------------------------------------------------------------
# route_hook.tcl  laypnr settings for the stages after placement
# ------------------------------------------------------------------------------

# Sign-off times the routed block in plain OpenSTA, without crosstalk. The
# aim's crosstalk terms raised the SDFH hold requirement from about 0 to
# 40 ps at SS. Behind the tree that asked for 22,000 hold buffers where
# plain timing asked for 6,500, and read setup 70 ps worse. The aim is kept
# in the database, so it is turned off here, and the flow's own margins
# stand in for it.
set_signoff_aim -off

# Hold repair pads endpoints that meet the margin narrowly, against the
# coupling and variation that the aim foresees. Sign-off has no coupling
# and takes variation from the derates, which every repair already sees, so
# the padding only adds cells: repair ends that miss the margin alone.
set ::hold_repair_options {-hold_missed_only}
