.. ---------------------------------------------------------------------------
.. release19.rst  Frame numbers and the layouts of release 1.9
.. ---------------------------------------------------------------------------

=====================================
Frame numbers and release 1.9 layouts
=====================================

1 Summary
=========

Release 1.9 mends the way the core tells frames apart after an ingress
overflow and lays the mended RTL out afresh in the three configurations:
full at 1.0 GHz (F10), full1050 at 1.05 GHz (F11) and compact (F12). Run S22
signed the three off on commit 321a237. The figures below are from S22
and, for the mux phase, from the project's own scripts on the same layouts.

.. table:: Results of run S22 against release 1.8 (run S20)

   ============================  ===================  ===================  ===================
   Item                          1.0 GHz              1.05 GHz             Compact
   ============================  ===================  ===================  ===================
   Verdict                       PASS                 PASS                 PASS
   Setup slack, SS               +42.9 ps (+40.4)     +25.5 ps (+24.8)     +45.8 ps (+38.5)
   Hold slack, FF                +3.7 ps (+2.3)       +4.2 ps (+2.4)       +3.9 ps (+2.7)
   Workload power, TT            39.29 mW (39.14)     39.34 mW (39.27)     38.96 mW (39.13)
   Static IR drop                0.90% (0.90%)        0.90% (0.89%)        0.83% (0.82%)
   rst_core_n to a VALID pin     237.0 ps (176.3)     165.4 ps (197.7)     177.8 ps (263.9)
   Final cells, no fill or taps  53,295 (52,921)      52,752 (51,917)      52,017 (51,730)
   Annotated mux phase, SS       1.6833 (1.6837)      1.6837 (1.6837)      1.6833 (1.6826)
   Annotated mux phase, FF       1.6832 (1.6839)      1.6836 (1.6836)      1.6839 (1.6832)
   ============================  ===================  ===================  ===================

2 The fault and its cases
=========================

The fault was reproduced on the hand-off RTL of release 1.8 at its ports
before any change, and its cause traced in the RTL. Each ingress FIFO word
carried the pixel domain's one-bit frame toggle as its frame mark, and the
core took a pair whose mark differed from the frame in progress as the next
frame's. When ARREADY was held low across three frames, frame 2 kept the
pairs that fit in the FIFO, frame 3 lost every pair and frame 4 its first
pairs. Frame 4's later pairs then carried frame 2's mark and were taken as
frame 2's lines 4 to 16. The sampler waited for the rows of line 16, which
the fetcher never loads, and the core took no pair again.

The mend is ``eco/frame_numbers.patch``. Each ingress word carries its
frame's count modulo 16, and the first pair written of each frame a first
mark. The core begins the frame of a first-marked pair at the head of the
FIFO, or with the FIFO empty the newest accepted frame, and the frames in
between take their numbers without state. Its review (review table,
section 12) found that the first form, after 16 waiting frames, could begin
the newest frame a second time in mid-frame once its first line had
drained the FIFO. The core now begins a frame at a frame start in that case
only when the start came after the last pair taken.

The four cases were written from the specification, in run axi_ready. Their
results on the two RTLs are given below (tb/run.sh, run W19).

.. table:: Cases on release 1.8's RTL and on the new hand-off RTL (run W19)

   ===========  =====================================================  ==============  ===========
   Case         Frames                                                 Release 1.8     Release 1.9
   ===========  =====================================================  ==============  ===========
   held_ready   ARREADY low across frames 2 to 4: frame 3 loses        FAIL, 1,053     PASS
                every pair, frame 4 its first pairs                    errors
   early_ready  ARREADY back 67 ns before frame 4's first pair: all    FAIL, 1,055     PASS
                of frame 4 enters the FIFO and must use targets        errors
   slow_row     row 15 of frame 2 held past frame 4's vsync: two       FAIL, 1,315     PASS
                frame starts while frame 2 is in the core              errors
   wrap_ready   17 frame starts wait behind frame 2; frames 19 and     FAIL, 1,056     PASS
                20 use targets, frame 21 reads frame 20's state        errors
   ===========  =====================================================  ==============  ===========

On release 1.8's RTL the first case ends with frame 2 writing 32 state
beats where the FIFO held 8 beats' worth of pairs, and with no pair taken
after it:

.. code-block:: none

   ERROR 74884.0 ns bench: held_ready: frame 2 wrote 32 state beats, expected 8 for the 64 pairs of the ingress FIFO
   ERROR 75269.0 ns video: frame 12 pair 0 pixel 0 is 000000, expected 047fe5

In early_ready frame 4's pair at x 0, y 9 leaves with frame 2's state, and
in wrap_ready frame 20 reads the state that frame 19 wrote. At gate level,
sign-off's gate-level runs of the bench with the first three cases fail on
release 1.8's synthesized and final netlists of the full and compact
layouts from all four starts, with 3,423 errors each, and the other eleven
runs pass (run W20). The speed grade's layout of release 1.8, run with all four cases, fails axi_ready with 4,546 errors from all four starts on both netlists.

3 Layouts
=========

The first layouts of the mended RTL (F7 to F9) met timing in the flow but
fell below release 1.8's sign-off figures in a sign-off run of slack and
electrical alone. Setup was +37.0 ps at 1.0 GHz and +30.6 ps on the compact,
on the AXI AWREADY paths to the write buffer, which the flow's repair leaves
at whatever placement gives once they clear its 10 ps margin. Hold was
+1.8 ps at 1.0 GHz at an SRAM address pin, which the sign-off timer reads
about 2.4 ps below the flow. The derivatives' settings now give the routed
repairs 40 ps of setup margin and 6 ps of hold margin. F10 to F12 then gave
+42.9, +25.5 and +45.8 ps of setup and +3.7, +4.2 and +3.9 ps of hold in
the same check.

.. code-block:: none

   F7  full     slack  figures: period_ns=1 setup_slack_ns=0.036977 hold_slack_ns=0.001779
   F9  compact  slack  figures: period_ns=1 setup_slack_ns=0.030601 hold_slack_ns=0.002182
   F10 full     slack  figures: period_ns=1 setup_slack_ns=0.042851 hold_slack_ns=0.003695
   F12 compact  slack  figures: period_ns=1 setup_slack_ns=0.045843 hold_slack_ns=0.003856

The first full sign-off of the new layouts (S21) failed crossings, because
the frame start toggle is now bit 0 of the frame count and the
configurations named the old register, and rebuilt, because the views had
not yet been copied. Both were mended before S22.

4 Not run
=========

The boundary cases of exactly 15 and 16 waiting frames are not run. No whole
``make signoff --record`` from a clean checkout was run. The open fault
FN-1 (a late frame takes the set held when it begins) had no case in this
release. Release 1.10 mends it and adds its cases (record Configuration hold
and release 1.10 layouts).
