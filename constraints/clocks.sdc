# ------------------------------------------------------------------------------
# clocks.sdc  Functional clocks and their uncertainty
# ------------------------------------------------------------------------------
# Times are in ps and capacitances in fF, the units of the standard-cell
# Liberty. Setup uncertainty is 3% of each period, rounded up to the ps.

# Core period (ps). A speed grade's constraints set it before this file.
if {![info exists rtc_core_period]} {
    set rtc_core_period 1000
}
set rtc_core_setup [expr {(3 * $rtc_core_period + 99) / 100}]

#                          name       period            setup            hold
foreach {name period setup hold} [list \
                           core_clk   $rtc_core_period  $rtc_core_setup  8 \
                           pix_120    3367              102              8 \
                           pix_90     4489.3            135              8 \
                           ring_clk   20000             600              8 \
] {
    create_clock -name $name -period $period [get_ports $name]
    set_clock_uncertainty -setup $setup [get_clocks $name]
    set_clock_uncertainty -hold $hold [get_clocks $name]
}
