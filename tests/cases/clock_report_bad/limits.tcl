# ------------------------------------------------------------------------------
# limits.tcl  Clock limits tightened below what any tree reaches
# ------------------------------------------------------------------------------

set clock_limits {
    core_clk  {skew 5   insertion 100}
    pixel     {skew 80  insertion 420}
    ring_clk  {skew 1}
}
