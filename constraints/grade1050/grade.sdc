# ------------------------------------------------------------------------------
# grade.sdc  Core period of the 1.05 GHz speed grade
# ------------------------------------------------------------------------------
# The shared constraints take the core period, its uncertainty, the
# crossing and reset bounds and the idle budgets of the core scan chains
# from this value. The AXI budgets stay at 650 ps, because the
# interconnect's port registers do not move.

set rtc_core_period 952
