.. ---------------------------------------------------------------------------
.. release110.rst  Configuration hold and the layouts of release 1.10
.. ---------------------------------------------------------------------------

==============================================
Configuration hold and release 1.10 layouts
==============================================

1 Summary
=========

Release 1.10 mends the configuration that a frame begun late in the core
takes, and lays the mended RTL out afresh in the three configurations: full
at 1.0 GHz (F20, rebuilt as F23), full1050 at 1.05 GHz (F22) and compact
(F21). Run S24 signed the three off on the tree of commit 58cdf8a. The
figures below are from S24 and, for the clock and mux figures, from the
project's own scripts on the same layouts.

.. table:: Results of run S24 against release 1.9 (run S22)

   ============================  ===================  ===================  ===================
   Item                          1.0 GHz              1.05 GHz             Compact
   ============================  ===================  ===================  ===================
   Verdict                       PASS                 PASS                 PASS
   Setup slack, SS               +53.5 ps (+42.9)     +22.1 ps (+25.5)     +58.9 ps (+45.8)
   Hold slack, FF                +4.1 ps (+3.7)       +4.0 ps (+4.2)       +4.1 ps (+3.9)
   Workload power, TT            39.31 mW (39.29)     39.32 mW (39.34)     38.98 mW (38.96)
   Static IR drop                0.90% (0.90%)        0.90% (0.90%)        0.82% (0.83%)
   rst_core_n to a VALID pin     181.4 ps (237.0)     177.9 ps (165.4)     231.8 ps (177.8)
   Final cells, no fill or taps  52,422 (53,295)      52,306 (52,752)      53,042 (52,017)
   Annotated mux phase, SS       1.6838 (1.6833)      1.6824 (1.6837)      1.6839 (1.6833)
   Annotated mux phase, FF       1.6840 (1.6832)      1.6834 (1.6836)      1.6835 (1.6839)
   ============================  ===================  ===================  ===================

2 The fault and its cases
=========================

The fault was confirmed at the ports of release 1.9's hand-off RTL by the
first new case (run W21), and its cause traced in the RTL. The pixel domain
took a pending set whenever it was between frames, and the core
copied the pixel domain's set when it began a frame. When frame 2 waited in
the core for a late state row, frame 3 arrived whole behind it and frame 4's
vsync was accepted. A COMMIT written in frame 3 was then taken in the blank
after frame 3, and the core began frame 3 with the next frame's set. Frame 3
read no state and wrote its beats into the new set's buffer, and frame 4 read
them.

The mend is ``eco/config_hold.patch``. The core returns the number of the
last frame begun as a 4-bit Gray count that steps by one, and its flag of 16
waiting frames, through two-stage synchronizers. The pixel domain takes the
fields that the core copies, with W and H, only while it is between frames,
the two counts match and the flag is low. REFRESH_90 and OUT_DELAY, which
the pixel domain alone uses, are still taken at the first point between
frames. The set is acknowledged when its second part loads.

The review of the first form, which held the whole set, found that a held
REFRESH_90 moved the clock switch out of the blank while the source had
already moved to the new clock (CH-2), and that with 16 frames waiting the
two counts match, so a set could be taken, and torn, under a late copy in
the core (CH-1). The final form avoids both (review table, section 13).

The four cases were written from the specification by engineers who did not
read the RTL. Their results on the three RTLs are given below (tb/run.sh,
runs W21 and W22).

.. table:: Cases on release 1.9's RTL, on the first form and on the final form (runs W21, W22)

   ===========  ================================================  ==============  ==============  ==========
   Case         Frames                                            Release 1.9     First form      Final form
   ===========  ================================================  ==============  ==============  ==========
   late_bases   row 7 of frame 2 held past frame 4's vsync, a     FAIL, 446       PASS            PASS
                COMMIT in frame 3 moves both state bases          errors
   late_pose    as late_bases, the COMMIT moves U0 alone          FAIL, 415       PASS            PASS
                                                                  errors
   late_switch  as late_bases, the COMMIT also sets REFRESH_90,   FAIL, 430       FAIL, 143       PASS
                and the source moves to pix_90 after frame 3      errors          errors
   wrap_set     a COMMIT while exactly 16 frames wait behind a    FAIL, 2,206     FAIL, 2,206     PASS
                stalled frame                                     errors          errors
   ===========  ================================================  ==============  ==============  ==========

On release 1.9's RTL late_bases shows the wrong set at once: the set is
taken before the core begins frame 3, whose beats then go to the new
buffer. On the first form late_switch finds no switch in the blank, and
wrap_set finds the set taken while 16 frames wait:

.. code-block:: none

   ERROR 219083.0 ns bench: late_bases: BUSY is 00 in frame 4's lead-in, so the set was taken before the core began frame 3
   ERROR 219102.0 ns axi: state write to 00115130, expected 00105130 (frame 53 beat 0)
   ERROR 77178.0 ns video: pixout_de 0 fs_vsync_out 1, expected 0 0 at delay 55 (frame -1 pair 0)
   ERROR 313323.0 ns bench: wrap_set: BUSY is 00 in frame 19's lead-in, with 16 frames waiting, expected COMMIT_PENDING 1

At gate level, sign-off's gate-level runs of the new bench fail switch (430
errors) and axi_ready (3,067 errors) on release 1.9's synthesized and final
netlists from all four starts, and the other ten runs pass (run W22). On
the final form every run passes, at RTL and at gate level on all three
layouts (run S24).

3 Layouts
=========

The first layouts of the first form (F13 to F15) gave the 1.05 GHz layout
+5.0 ps of setup in a sign-off run of slack and electrical alone, and an
``rst_core_n`` port that met logic with no buffer, which failed electrical.
The setup repair had rebuilt the reset net for its 302 ps bound, and the
last stage's hold repair had taken the AXI ARREADY path from +16 to +4 ps.
The derivative settings gained three switches, each off unless a layout's
settings turn it on: the reset port nets are kept after the port buffers
are placed, the last hold repair keeps the setup slack that routing left,
and the last stage repairs setup up to the routed margin. At 1.05 GHz these
gave +15.6 ps (F17) and +18.7 ps (F19), below release 1.9's +25.5 ps.

.. code-block:: none

   F14 full1050  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n
   F14 full1050  slack       figures: period_ns=0.952 setup_slack_ns=0.004999 hold_slack_ns=0.004051
   F17 full1050  slack       figures: period_ns=0.952 setup_slack_ns=0.015566 hold_slack_ns=0.003099
   F19 full1050  slack       figures: period_ns=0.952 setup_slack_ns=0.018658 hold_slack_ns=0.00615
   F22 full1050  slack       figures: period_ns=0.952 setup_slack_ns=0.022138 hold_slack_ns=0.003956

Sign-off read hold 3 to 3.6 ps below the flow on the 1.0 GHz layout's AXI
WREADY path (+2.5 ps in F16) and at an SRAM write enable at 1.05 GHz
(+3.1 ps in F17), so the routed hold margin of both full-size layouts is
8 ps. F20 then gave +53.5 ps of setup and +4.1 ps of hold at 1.0 GHz.

The compact of the final form (F18) drove the pixel tree's BUFx16f root
straight from the glitch-free mux's combine cell, a NAND2xp67, because the
tree balance needed no delay buffer at the pixel root. The annotated high
phase at SS fell to 1.6801 ns, against 1.6833 ns in release 1.9. The
combine cell's rise through that load came 2 ps later against its fall than
through the BUFx4 of every earlier layout:

.. code-block:: none

   F18 compact  u_pix_gfmux.u_combine/Y  NAND2xp67  rise 128.13  fall 123.91  distortion -4.22
   S22 compact  u_pix_gfmux.u_combine/Y  NAND2xp67  rise 111.59  fall 111.31  distortion -0.28

The derivatives now give the pixel root at least one delay buffer, so the
combine cell drives a BUFx4 in every layout. The flow's estimate of the
compact's worst SS distortion went to +0.17 ps (F21), and the 1.0 GHz
layout, whose balance already took delay buffers, rebuilt byte for byte
(F23 against F20). The 1.05 GHz layout was laid out once more with it
(F22).

The 1.05 GHz layout stays below release 1.9's setup. Its worst paths run
from the AXI AWREADY and WREADY pins to the write-side registers, whose
clock arrives about 40 ps before that of the register to which the port
budget refers (251.5 against 293.4 ps at SS). The last stage's setup repair
on the routed database gained under 2 ps and stopped, as further steps cost
more area than they gained. Every figure that is worse than release 1.9's is
listed with its cause in the release notes, section 11.3.

.. code-block:: none

   S24 full      figures: period_ns=1 setup_slack_ns=0.053456 hold_slack_ns=0.00408
   S24 full1050  figures: period_ns=0.952 setup_slack_ns=0.022138 hold_slack_ns=0.003956
   S24 compact   figures: period_ns=1 setup_slack_ns=0.058888 hold_slack_ns=0.004127
   S24 full      SIGNOFF PASS whewellite_rtc_full: 30 passed; not applicable: antenna, levels, faults, record

Every own script passes on the three layouts but for ``sim-checks-sdf``,
the listed mux phase. Its FF run on the 1.0 GHz layout passes every item,
with a shortest phase of 1.6840 ns, and its other five runs miss the
1.684 ns limit by 0.1 to 1.6 ps. The first script run on the 1.0 GHz layout failed
``sim-checks`` too: the switch simulation read the bench's switch case,
which now holds twelve frames against its plan of five. It has its own copy
of the five frames now, and passes.

4 Not run
=========

No whole ``make signoff --record`` from a clean checkout was run. S24 is one
sign-off run of each layout. No run places a vsync in the window after a
late begin in which either set is allowed (review table, CH-3). The case of
17 or more waiting frames with video stopped (CH-4) is stated and not run.
