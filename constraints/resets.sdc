# ------------------------------------------------------------------------------
# resets.sdc  Asynchronous reset inputs
# ------------------------------------------------------------------------------

# The resets are asynchronous to every clock. They clear the reset
# synchronizers and, through the refresh select's reset term, the first
# stages of the glitch-free mux. The bound, one core period, keeps the
# domains' chains clearing within one core cycle of each other. Where
# rst_core_n also gates the AXI request VALIDs (from the sixth ECO's RTL on),
# the same bound less the 650 ps output budget holds that path to 350 ps
# (302 ps in the speed grade).
set_max_delay $rtc_core_period -ignore_clock_latency -from [get_ports rst_*_n]

# Hold is meaningless for an input that no clock launches.
set_false_path -hold -from [get_ports rst_*_n]
