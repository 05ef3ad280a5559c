.. ---------------------------------------------------------------------------
.. equivalence.rst  Equivalence of the placed netlist with the RTL
.. ---------------------------------------------------------------------------

=========================================
Equivalence of the placed netlist
=========================================

1 Cause
=======

The check of the placed netlist against the RTL ended without an answer on
every variant tried, at L = 8 and L = 16, also on the synthesized netlist
alone. Its report blamed 747 registers of the RTL without a partner. All of
them are among the 788 register bits that synthesis removed because nothing
reads them, mostly tag fields carried down the pipeline, so no compare point
rests on them.

The real cause is in ``rtc_pixel_out``. Its output delay lines are read at
taps of OUT_DELAY - 3 and OUT_DELAY - 6, which pass the end of the 125 and
122 bit lines when OUT_DELAY is below 6. The interface specification does
not support such values, and the RTL gives x there. The job asked the netlist
to agree with every value of that x, which no netlist can do, so the search
for a register relation ran out of time. Checked alone, the pixel output unit
showed the cause at once. Every other unit, synthesized alone without
constraints, passed in under 5 s.

2 Fix
=====

The job now lets an x of the RTL take any value, which is also the rule of
the sign-off comparison. The reference is refused if it holds an undriven net
or a z, so that the setting covers only reads past an end and the x defaults
of case chains. Synthesis is unchanged. With delay lines of 128 bits, tried
on a scratch copy of the RTL, the stricter setting passed in 14 s as well.

The results below are for the same placed netlist at L = 16 on 8 threads.

.. table:: Equivalence before and after

   ==========================================  ==================  ========
   Job                                         Result              Time
   ==========================================  ==================  ========
   x must match every value (before)           no answer, exit 2   526 s
   x may take any value, without hints         no answer, exit 2   545 s
   x may take any value (after)                equivalent, exit 0  13 s
   After, with one gate changed                different, exit 1   106 s
   After, at L = 8                             equivalent, exit 0  12 s
   ==========================================  ==================  ========

3 Not checked
=============

The check holds scan_en and scan_mode at 0, so shift, capture and the test
clock muxes are not compared. Glitches on clocks and resets and the clock
domain crossings are not judged. The nine SRAMs are compared at their pins.
The netlist's values for OUT_DELAY below 6 are not compared.
