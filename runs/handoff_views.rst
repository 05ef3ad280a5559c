.. ---------------------------------------------------------------------------
.. handoff_views.rst  Checks of the hand-off abstract, timing views and SDC
.. ---------------------------------------------------------------------------

======================
Checked hand-off views
======================

1 Views and checks
==================

The hand-off of ``whewellite_rtc`` holds a LEF abstract, Liberty views of the
modes func120 and func90 at SS, TT and FF, and one SDC per mode, all written
by ``make handoff`` from the final layout. ``make check-views`` checks them on
the build, and ``make check-views-bad`` shows that each check rejects a broken
input. Both run in ``make signoff``.

Run H1 is the hand-off of the S3 layout, rebuilt with the fixed view scripts
and checked with both targets. Every figure below comes from H1.

The checks compare the items below.

.. table:: Checks of the hand-off

   ===============  ==========================================================
   View             Compared against
   ===============  ==========================================================
   Abstract         Final DEF: size; name, direction, use, layer and rectangle
                    of every pin; supply pins only on M9; obstructions that
                    cover the die on M1 to M7 except the pin cut-outs; no
                    obstruction within a pin's spacing on any layer
   Timing view      Routed netlist with its SPEF in the mode's constraints, at
                    the view's corner: setup and hold slack of every input,
                    late and early slack of every output, slack of the resets,
                    earliest and latest clock arrival; the view must also be
                    read by OpenSTA
   Hand-off SDC     The mode's constraints read on the routed netlist: clocks,
                    port budgets, exceptions and all other commands equal, and
                    no port driver or load
   ===============  ==========================================================

The timing view is placed in a wrapper with the block's ports, in the
block's own constraints less the pixel mux's case analysis, which names
internal pins. The wrapper keeps the ports' BUFx4_ASAP7_75t_R driver and
5 fF load, and sets the derates to 1 because the view's arcs carry them. Each
port budget refers to the block's reference register (the register nearest
the mean clock arrival), so each clock feeds a buffer whose delay is set to
that register's early and late arrival in the block. The outside registers
thus run where the budgets assume. A port agrees when its slack lies within
2% of its clock's period or 5 ps of the block's, whichever is larger. The
resets, which have no clock, take 2% of the 1 ns core period.

2 Faults found and fixes
========================

2.1 Reset inputs
----------------

The views as first written failed on the three reset inputs in every mode and
corner. The resets are bounded by ``set_max_delay 1000 -ignore_clock_latency``.
The extracted setup arc subtracts the capture register's tree insertion, and
a timer that ignores clock latency then reads the reset as arriving that much
earlier than it does:

.. code-block:: none

   FAIL func120_slow/reset 6 checks (3 timed), 3 off, worst 249.3 ps at rst_core_n
        (block 738.3, view 987.6, limit 20.0)

The timing view script now writes a second model with ideal clocks, and the
reset pins take their arcs from it, with its tables renamed. All other pins
keep the arcs of the model with propagated clocks.

.. table:: Worst reset difference before and after the fix (ps)

   ======  ==========  ==========  ==========  =========  =========  =========
   Views   func120 SS  func120 TT  func120 FF  func90 SS  func90 TT  func90 FF
   ======  ==========  ==========  ==========  =========  =========  =========
   Before  249.3       176.4       141.6       255.0      177.6      141.6
   After   3.0         5.7         1.7         4.1        5.7        1.7
   ======  ==========  ==========  ==========  =========  =========  =========

2.2 Abstract
------------

The abstract obstructed every used layer over the whole die, pins included,
so a top could reach no pin (456 pins on M5, 98 on M4 and both supplies on
M9 lay inside an obstruction). The hand-off script now writes the
obstructions again as rectangles with each pin cut out by its layer's
spacing for a wire of the pin's width and length. That is 24 nm around a
signal pin and 1 um beside the 1.6 um M9 supply straps.

2.3 Hand-off SDC
----------------

The hand-off SDC held the top's environment: 231 ``set_driving_cell`` and 323
``set_load`` commands. It is now written from the view constraints, which
drop both. The timing views use the same constraints, and leaving out the
load changed no arc of the func120 view at SS.

3 Results of H1
===============

Every check of ``make check-views`` passed (87 items). The abstract matched
all 556 pins of the DEF, and the hand-off SDC of each mode held every command
of the block's constraints (1088 budgets and 12 clock commands in each
functional mode, 18 exceptions in each functional mode and none in shift).

The worst port differences between view and block are listed below. Each is
the port nearest its limit, so most lie on core_clk ports, whose limit is
20 ps.

.. table:: Worst port difference, view against block (ps)

   ===============  ==========  ==========  ==========  =========  =========  =========
   Check            func120 SS  func120 TT  func120 FF  func90 SS  func90 TT  func90 FF
   ===============  ==========  ==========  ==========  =========  =========  =========
   Input setup      1.6         1.1         0.8         1.6        1.1        0.8
   Input hold       1.5         1.0         0.7         1.5        1.0        0.7
   Clock to output  9.1         7.5         10.9        9.1        7.5        10.9
   Reset            3.0         5.7         1.7         4.1        5.7        1.7
   ===============  ==========  ==========  ==========  =========  =========  =========

The largest clock-to-output differences are on ``scan_out`` ports (for
instance scan_out[0] at FF: 381.2 ps of slack in the block, 370.3 in the
view).

The clock pins carry the insertion given below for the core clock. The other
clocks behave alike.

.. table:: core_clk arrival, earliest and latest (ps)

   ======  ===============  ===============
   Corner  Block            View
   ======  ===============  ===============
   SS      225.7 / 301.0    239.0 / 288.4
   TT      168.9 / 230.0    178.7 / 220.3
   FF      136.4 / 191.1    144.3 / 182.8
   ======  ===============  ===============

The view's range is narrower by 8 to 13 ps at each end. The view's tree
delays carry no derate, while the block's arrivals include the 0.95 and 1.05
derates. For core_clk at SS, the block's tree delays behind the port driver,
divided by those derates, come within 1 ps of the view's. The differences
lie within the 20 ps limit.

4 Failing cases
===============

``make check-views-bad`` passed in H1. Each check failed its broken input on
the items listed in the test case.

.. table:: Broken inputs

   ===================================  =========================================
   Input                                Items that failed
   ===================================  =========================================
   Abstract with one signal pin moved   shapes, supply, cover/M3, cutout/M5
   a track, VDD on M8, no M3
   obstruction, M5 obstructed over
   its pins
   func90 view at SS checked as         setup, hold and clock_to_output on the
   func120                              51 inputs and 51 outputs of the refresh
                                        clock (2,272 ps off at pixin_data[7]),
                                        reset, insertion/pix_120
   func120 SDC with a port driver, an   driver, load, budgets, exceptions
   output load, one budget and one
   false path fewer
   ===================================  =========================================

5 Views of the final layout (run S6)
====================================

The views in ``views/`` come from the layout of run S6 and were checked by
``make check-views`` in that run; the rejections of ``make check-views-bad``
were seen again. Sign-off's rebuilt check found the committed abstract and
the six timing views equal to the rebuilt ones (7 of 7). The worst
differences between view and block over the three corners are given below in
ps; func90 gave the same port figures as func120.

.. table:: Worst port difference, view against block, run S6 (ps)

   ================  =====  =====  ===========  ========  ================
   Mode              Setup  Hold   Clock to     Reset     Limit
                                   output
   ================  =====  =====  ===========  ========  ================
   func120           1.6    1.5    14.4         5.5       20 (core_clk)
   func90            1.6    1.5    14.4         9.1       20 (core_clk)
   ================  =====  =====  ===========  ========  ================

6 Not checked
=============

- The block and the wrapper are both timed by the flow's timer. Plain OpenSTA
  only reads the views. It leaves the pixel domain untimed behind the
  glitch-free mux's clock gate, whose enable the case analysis holds at 1, so
  it cannot time the block itself.
- The GDS, netlist and SPEF of the hand-off are copies of the final files and
  are not compared again. Every corner gets the same SPEF.
- The views of shift mode are not written, so only the shift SDC is checked.
- The pix_90 pin of the func120 view (and pix_120 of the func90 view) clocks
  only the glitch-free mux's enable registers, budgets no port and is not
  compared.
- The abstract check reads rectangles only. A polygon or via in a pin or
  obstruction stops it.
- H1 ran on the S3 layout; section 5 gives the checks of the committed
  views.
