.. ---------------------------------------------------------------------------
.. signoff_pass.rst  Static drop at the FIFO macros and the passing run
.. ---------------------------------------------------------------------------

=========================================
FIFO macro grid and the passing sign-off
=========================================

1 Failure
=========

After the power run was held to the ring clock's own period, the whole
sign-off on the S2 layout passed every check but the static drop:

.. code-block:: none

   FAIL  ir           1 of 2 items passed, 759 s
           fail drop/VDD: 2.8989 % (at most 2), 20.3 mV at u_ingress.u_ram.u_macro (6.34, 102.48)

2 Diagnosis and fix
===================

The drop map in 20 um tiles showed 20.3 mV at the ingress FIFO and 18.0 mV at
the egress FIFO, and under 7 mV everywhere else. Each FIFO macro is 8.4 um
wide at a die edge and was fed by one 0.12 um M5 strap of the plain 5.4 um
pitch. The FIFO macros now have a grid of their own with M5 straps of
0.216 um at 2.16 um, joining the core grid's M6 straps. A first try that also
added M6 straps gave 14 V6 cut-spacing markers against the core grid's vias
and was dropped.

3 Result
========

Run S3 (``make signoff`` from a clean build) gave SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. The own scripts (clock report, floorplan and scan check, switch,
reset and scan simulations, each with its failing case) passed.

.. table:: Before and after

   ===========================  ==========  ==========
   Figure                       S2          S3
   ===========================  ==========  ==========
   Static drop, VDD             2.90%       1.68%
   Setup slack, SS              +32.2 ps    +34.0 ps
   Hold slack                   +6.7 ps     +7.3 ps
   Router DRC markers           0           0
   ===========================  ==========  ==========

The drop and power (58.5 mW) are estimates: the SRAMs' power is the
specification's figure, and the activity comes from a run without cell
delays. The sign-off's verdict lines are kept beside this record in the runs folder.
