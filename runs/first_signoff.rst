.. ---------------------------------------------------------------------------
.. first_signoff.rst  First routed layout and the first whole sign-off run
.. ---------------------------------------------------------------------------

====================================
First routed layout and sign-off
====================================

1 Run S1
========

Run S1 was the first clean rebuild to GDS (``make signoff``) with clock trees,
routing, the ECO stage and the hand-off views, followed by the whole sign-off
run. It took 1,557 s. Placement, macros, grid, routing, DRC, LVS, clocks,
electrical, corners, parasitics, sdc, constrained, exceptions, coverage, bench
and gate simulation passed. The report's failing lines were these:

.. code-block:: none

   FAIL  slack        56 of 60 items passed, 342 s
           fail hold/shift/SS: -0.10768 ns (at least 0), u_ring.table_req_toggle$_DFFE_PP_/QN
                to u_tables.u_request_sync.g_data.stage_q[0]$_DFF_P_/D; 887 of 26103 endpoints miss
           fail output_hold/shift/FF: -0.00705 ns (at least 0), u_ring.ring_out_data[1]$_DFF_P_/QN
                to ring_out_data[1]
   FAIL  structure    4 of 6 items passed
           fail constant_output: 43 constant outputs not listed ...
           fail unread_input: 8 unread inputs not listed ...
   FAIL  equiv, rtl   12425 of 12451 registers' next states differ ... scan that the
                      synthesised netlist lacks goes in [[inserted]]
   FAIL  crossings    1877 crossings with no [[crossing]] entry
   FAIL  power        the workload test=workload runs ring_clk at 2 ns ...
   FAIL  mutants      control: 65 % (at least 70), 13 of 20 caught

2 Diagnosis and fixes
=====================

In shift mode every register runs on scan_clk, so the crossings between the
ring, pixel and core domains are timed for hold between trees of different
depth. The ring tree arrived about 95 ps before the core tree, and the tree
builder had copied the test clock muxes, so scan_clk reached them at
different times. The fix keeps the test muxes and the glitch-free mux as
single cells placed together north of the macro row, balances the pixel and
ring roots to the core tree's mean arrival with delay buffers, and adds a
hold repair in shift mode after the tree and after global routing.

The other failures were gaps in the sign-off configuration: the scan ports
and chains are now listed as inserted in layout, the AXI profile's constant
outputs and unused response IDs are allowed with their reason, every
crossing has its scheme, and the power run is windowed on the frames, where
the ring clock runs at its own period. The bench gained scenarios for the
seven surviving control mutants; the mutant check then caught them all.

3 Before and after
==================

The table gives the figures of S1 and of S2, the rebuilt layout timed with
``--only slack,electrical,clocks``.

.. table:: Run S1 against S2

   ==================================  ===============  ===============
   Figure                              S1               S2
   ==================================  ===============  ===============
   Setup WNS, SS (sign-off)            +33.4 ps         +32.2 ps
   Hold WNS, functional modes          +3.1 ps          +6.7 ps
   Hold WNS, shift mode                -107.7 ps        +6.7 ps
   Global-route overflow               0                0
   Router DRC markers                  0                0
   Cells                               57,270           58,265
   core_clk skew / insertion           30.8 / 319.0 ps  37.5 / 302.0 ps
   Pixel skew / insertion, func120     18.0 / 257.2 ps  16.9 / 304.9 ps
   Pixel skew / insertion, func90      18.0 / 285.5 ps  16.9 / 302.9 ps
   ==================================  ===============  ===============

Skew and insertion are the clock report's (``make clock-report``). Hold
buffers in S2 came to 8,717, of which 4,711 serve scan shift and 82 macro
inputs (review finding DR-9).

Not run on S2: the whole sign-off. It follows as run S3.
