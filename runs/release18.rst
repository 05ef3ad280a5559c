.. ---------------------------------------------------------------------------
.. release18.rst  Port fixes and the layouts of release 1.8
.. ---------------------------------------------------------------------------

===================================
Port fixes and release 1.8 layouts
===================================

1 Summary
=========

Release 1.8 mends three faults at the ports of ECO 6's RTL and lays the
mended RTL out afresh in three configurations: the full-size layouts at
1.0 GHz (F4) and 1.05 GHz (F5) on release 1.0's outline and pins, and the
compact layout (F6). Run S20 signed the three off on commit a023f63. The
figures below are from S20.

.. table:: Results of run S20

   ============================  ==================  ==================  ==================
   Item                          1.0 GHz (F4)        1.05 GHz (F5)       Compact (F6)
   ============================  ==================  ==================  ==================
   Verdict                       PASS                PASS                PASS
   Setup slack, SS               +40.4 ps            +24.8 ps            +38.5 ps
   Hold slack, FF                +2.3 ps             +2.4 ps             +2.7 ps
   Workload power, TT            39.14 mW            39.27 mW            39.13 mW
   Static IR drop                0.90%               0.89%               0.82%
   rst_core_n to a VALID pin     176.3 ps            197.7 ps            263.9 ps
   Final cells, no fill or taps  52,921              51,917              51,730
   Annotated mux phase, SS / FF  1.6837 / 1.6839 ns  1.6837 / 1.6836 ns  1.6826 / 1.6832 ns
   ============================  ==================  ==================  ==================

2 Faults and their cases
========================

Each fault was reproduced on ECO 6's RTL at the ports before any change
(run W15), from the inputs of the fault reports, and each cause was traced in
the RTL. The state decision compared the frame's width and height with the
previous frame's but neither state buffer base. The core placed each pair
by counting the pairs it took and stepped the line at end-of-line marks, so
a lost pair moved every later column of its line and a lost last pair every
later line of the frame. The vsync rise was qualified by the pipeline reset
one edge after its sample, when the reset had already ended, while the
output delay line had taken a blank slot at the sampling edge.

The mends are one patch, ``eco/port_fixes.patch``. The state decision also
compares the new read and write bases with the previous frame's write and
read bases. Each ingress FIFO word carries the frame toggle as a mark, from
which the core tells the next frame's pairs, and the first pair written
after a loss starts a blank flag that runs down the pipeline with every
later pixel of its frame, whose pairs then leave as zero. A rise of
fs_vsync_in counts only if the pipelines were out of reset at the edge that
sampled it.

The bench's cases were written from the specification, in existing runs. Their
results on the two RTLs are given below.

.. table:: Cases on ECO 6's RTL and on the hand-off RTL (run W15)

   ===========  =====================================================  ==============  ===========
   Run          Case                                                   ECO 6's RTL     Hand-off RTL
   ===========  =====================================================  ==============  ===========
   write_stall  STATE_BASE0, then STATE_BASE1, moved between frames    FAIL, 1,621     PASS
                                                                       errors
   axi_latency  base row five rows a line, reads 60 to 180 ns,         FAIL, 960       PASS
                ingress overflow                                       errors
   axi_latency  the same frame with its last pair lost, then a frame   FAIL, 160       PASS
                that must be exact                                     errors
   resets       vsync at the edge where a pixel or core reset ends,    FAIL, 256       PASS
                and at the edge after it                               errors
   ===========  =====================================================  ==============  ===========

The first line of axi_latency is the case as first written. The frame lost
pairs from line 4 on but kept its last pair, because its reads end at line
9 and the core then caught up. The case now holds back row 8, which starts
the overflow at line 2, and row 49, which every pixel from line 10 on
samples, so the last pair meets a full FIFO, and a frame follows that must
start, read no state and leave exact. On ECO 6's RTL its failing pairs are
those that left on time after the loss with the wrong drive, for example
pair 1040 of the first form at 0xab65baffd100 where the model gives
0xaf65baffd100. Every case fails there and passes on the hand-off RTL.

At gate level the same three runs fail on ECO 6's synthesized and final
netlists from all four starts of sign-off's gate-level runs, and the other
nine pass (run W18): resets with 256 errors, axi_latency with 160 and
write_stall with 1,618. The speed grade's ECO 6 gives the same failures
and counts. In run S20 every run passes on the
synthesized and final netlists of all three layouts.

3 Layouts
=========

The first layouts of the hand-off RTL at full size, F1 at 1.0 GHz and F2 at
1.05 GHz, met timing in the flow, and their sign-off runs failed. Both
failed electrical on the slew of the scan_en tree at SS, 30 pins at
0.338 ns behind one INVx1 on F1 and 23 at 0.359 ns on F2 against 0.32 ns.
F1 also failed frozen pins: 551 pins stood off release 1.0's places,
because its floorplan placed them by rule, for example axi_araddr[0] at
x = 57.984 um where release 1.0 has 38.304 um.

.. code-block:: none

   FAIL  frozen       3 of 4 items passed
           fail pins: 551 changes: axi_araddr[0] (was M5 38.304 155.436 ...)
   FAIL  electrical   16 of 19 items passed
           fail slew/func120/SS: 30 pins over; worst u_ring.g_staged[0].
           value_q[3]$_DFF_P_/SE 0.3379 ns (at most 0.32)

The scan_en and scan_mode trees are built at placement by load and fanout.
Both ports are held by case analysis in every mode, so the flow's timer
propagates no slew on them after that, and the flow reported no slew
violation. Timed without the case analysis, the flow's own extraction gave
F2's worst pin 0.367 ns. The last layout stage now repairs both trees with
their case analysis taken off and then sets it again (setting
``route_test_slews``, trial F3). The full-size layouts take every pin from
release 1.0's floorplan, as the speed grade does. The test-net repair found
32 violations on F4, 23 on F5 and none on F6, and left none.

.. table:: First and final full-size layouts

   ========================  ==================  ==================  ==================  ==================
   Item                      F1                  F4                  F2                  F5
   ========================  ==================  ==================  ==================  ==================
   Frozen pins               551 changes         PASS                PASS                PASS
   Test-net slew, worst pin  0.338 ns            within 0.32 ns      0.359 ns            within 0.32 ns
   Setup / hold slack        +42.5 / +1.3 ps     +40.4 / +2.3 ps     +24.8 / +2.4 ps     +24.8 / +2.4 ps
   ========================  ==================  ==================  ==================  ==================

4 Sign-off
==========

The first sign-off runs of F4 and F5 (run W16) passed every check of the
layout, but their gate-level runs, coverage and mutants read a bench whose
axi_latency case was being changed during the run, and failed on "frame 13
of case axi_latency differs from the bench's plan". Run S20 was run again
on commit a023f63 with the bench unchanged through the run.

The project's own scripts passed on all three layouts but for the annotated
switch runs (``switch-sim-sdf``). The bad inputs of the hand-over timing,
spare and VALID-cut checks are now release 1.0's layout, whose mux has no
hand-over, which has no spares and whose VALIDs clear at the second edge,
and each check failed on it as required (run W17). mux-sites-bad still
needs ECO 6's layout and failed as required on it.
The verdict lines of the three S20 runs are in ``runs/signoff_excerpt.txt``.

5 Not checked
=============

- Frame starts behind an output underflow that lasts longer than a frame
  (review table, PF-1) are not covered by a run.
- The ECO layouts of releases 1.1 to 1.7 were not signed off again. Their
  RTL lacks the port fixes and fails the release 1.8 bench.
- No whole ``make signoff --record`` was run from a clean checkout. Each
  layout was built once in this release's build folder and signed off once
  (S20).
