# ------------------------------------------------------------------------------
# utilization.tcl  Compact core written as a utilization
# ------------------------------------------------------------------------------
# A 1.5:1 core of about 27,280 um2 from the measured cell and macro area,
# sized by the floorplan instead of written as a fixed size

set core_frozen_size    {}
set core_utilization    0.678
