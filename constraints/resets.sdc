# ------------------------------------------------------------------------------
# resets.sdc  Asynchronous reset inputs
# ------------------------------------------------------------------------------

# The resets are asynchronous to every clock and reach only the reset
# synchronizers, whose first stages are cleared directly. The bound, one
# core period, keeps the three domains' assertion within 1 ns of each other.
set_max_delay $rtc_core_period -ignore_clock_latency -from [get_ports rst_*_n]

# Hold is meaningless for an input that no clock launches.
set_false_path -hold -from [get_ports rst_*_n]
