.. ---------------------------------------------------------------------------
.. first_placements.rst  First synthesis and placements, choice of L
.. ---------------------------------------------------------------------------

======================================
First synthesis and the choice of L
======================================

1 Runs
======

Runs P1 and P2 took the full RTL through synthesis, floorplan, scan swap,
power grid, global placement, scan stitching and placement repair
(``make place``), with BLOCK_PIXELS set to 8 and to 16. The core is sized for
54% utilization at 1.5:1.

.. table:: First placements

   ====================================  ============  ============
   Figure                                P1, L = 8     P2, L = 16
   ====================================  ============  ============
   Cells after synthesis                 34,253        45,437
   Registers after synthesis             10,541        12,429
   Placed cells, taps aside              37,040        48,455
   core_clk worst slack at placement     +42 ps        +18 ps
   Utilization                           53.7%         54.0%
   ====================================  ============  ============

2 Cells per unit
================

A synthesis run that kept every module's hierarchy (L = 16, not used by the
flow, which synthesizes flat) gave the counts below against the plan's
budget. The decoder's count agrees with the review's estimate (review finding
DR-10).

.. table:: Cells per unit at L = 16

   =====================================  ==========  ===============
   Unit                                   Cells       Plan at L = 16
   =====================================  ==========  ===============
   State decoder                          14,036      15,000
   Interpolator and tables                7,977       13,000
   Encoder                                3,228       5,000
   State window and fetcher               7,003       3,500
   Sampler and state blend                3,612       4,500
   AXI master                             2,842       3,000
   Ring node                              2,350       3,000
   Frame control                          1,834       1,500
   Pixel input and output, FIFOs          4,280       2,500
   Clocks                                 91          (with frame control)
   Total                                  47,344      51,000 before the tree
   =====================================  ==========  ===============

3 Decision
==========

BLOCK_PIXELS = 16 comes nearest the planned 48,000 placed cells, so it is the
delivered value. Both values met 1.0 GHz at placement with the estimated
wires. The clock tree and hold repair will add cells; the review's estimate
is up to 6,000 (review finding DR-9).

Not run at this point: clock tree, routing, hold, the fast corner.
