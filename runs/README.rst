.. ---------------------------------------------------------------------------
.. README.rst  Table of layout and sign-off runs
.. ---------------------------------------------------------------------------

====
Runs
====

1 Table of runs
===============

Each run that decided something is listed below, with a record of its own.
Slacks are at SS with 5% derates and the macros' 10%, from the flow's own
timer unless the stage is sign-off. Cells exclude taps.

.. table:: Runs

   ====  ==================  ===========  ===========  =========  ========  ========  =====  =========  ==========================
   Run   Stage reached       WNS (ps)     TNS (ns)     Hold (ps)  Overflow  DRC       Cells  Core um2   Record
   ====  ==================  ===========  ===========  =========  ========  ========  =====  =========  ==========================
   P1    placement, L = 8    +42          0            not run    not run   not run   37040  31,447     First synthesis and L
   P2    placement, L = 16   +18          0            not run    not run   not run   48455  34,292     First synthesis and L
   S1    sign-off, GDS       +33          0            -108 (2)   0         0         57270  34,292     First routed layout
   S2    routed, timing      +32          0            +7         0         0         58265  34,292     First routed layout
   S3    sign-off PASS       +34          0            +7         0         0         58240  34,292     FIFO grid and sign-off
   R1    routed, trial       +4 (3)       0            -3 (3)     0         0         51184  34,292     Hold repair by class
   R2    detail route        -117 (4)     -            -          0         -         51224  34,292     Hold repair by class
   R3    routed, trial       +22 (3)      0            +1 (3)     0         0         51224  34,292     Hold repair by class
   S4    sign-off FAIL       +26          0            -4 (2)     0         0         51224  34,292     Sign-off after the hold work
   S5    sign-off PASS       +26          0            +1         0         0         51242  34,292     Sign-off after the hold work
   S6    sign-off PASS (5)   +26          0            +1         0         0         51242  34,292     Sign-off after the hold work
   E2    ECO 1 attempt 2     +26          0            +1         0         0         51245  34,292     ECO 1
   S7    sign-off OPEN (6)   +26          0            +1         0         0         51242  34,292     ECO 1
   S7    ECO 1, FAIL (7)     +26          0            +1         0         0         51245  34,292     ECO 1
   S8    sign-off OPEN (6)   +26          0            +1         0         0         51242  34,292     ECO 1
   S8    ECO 1, FAIL (8)     +26          0            +1         0         0         51245  34,292     ECO 1
   S9    ECO 1 sign-off      +26          0            +1         0         0         51245  34,292     ECO 1
   E3    ECO 2, FAIL (9)     +27          0            +1         0         0         51290  34,292     ECO 2
   E4    ECO 2 layout (10)   +26          0            +1         0         0         51290  34,292     ECO 2
   S10   sign-off OPEN (11)  +26          0            +1         0         0         51242  34,292     ECO 2
   S10   ECO 1, OPEN (11)    +26          0            +1         0         0         51245  34,292     ECO 2
   S10   ECO 2, FAIL (12)    +26          0            +1         0         0         51290  34,292     ECO 2
   S11   ECO 2 sign-off      +26          0            +1         0         0         51290  34,292     ECO 2
   S12   ECO 2 sign-off      +26          0            +1         0         0         51290  34,292     ECO 3
   E5    ECO 3 stage (13)    +23 (3)      0            -3 (3)     0         0         51290  34,292     ECO 3
   E6    ECO 3, FAIL (14)    +23 (3)      0            +3 (3)     0         0         51279  34,292     ECO 3
   E7    ECO 3, FAIL (15)    +27          0            +2         0         0         51279  34,292     ECO 3
   E8    ECO 3 (16)          +26          0            +2         0         0         51279  34,292     ECO 3
   S13   sign-off OPEN (17)  +26          0            +1         0         0         51242  34,292     ECO 3
   S13   ECO 1, OPEN (17)    +26          0            +1         0         0         51245  34,292     ECO 3
   S13   ECO 2 sign-off      +26          0            +1         0         0         51290  34,292     ECO 3
   S13   ECO 3 sign-off      +26          0            +2         0         0         51279  34,292     ECO 3
   G0    1.05 GHz FAIL (18)  +30          0            +2         0         0         50708  34,292     1.05 GHz speed grade
   G1    global route (19)   -154         -            -          0         -         -      34,292     1.05 GHz speed grade
   G2    global route (19)   -109         -            -          0         -         -      34,292     1.05 GHz speed grade
   G3    1.05 GHz (20)       +20          0            +1         0         0         51980  34,292     1.05 GHz speed grade
   G4    routed, trial (21)  +24 (3)      0            +4 (3)     0         -         -      34,292     1.05 GHz speed grade
   G5    routed, trial (21)  +15 (3)      0            +4 (3)     0         -         -      34,292     1.05 GHz speed grade
   S14   sign-off OPEN (22)  +26          0            +1         0         0         51242  34,292     1.05 GHz speed grade
   S14   ECO 1, OPEN (22)    +26          0            +1         0         0         51245  34,292     1.05 GHz speed grade
   S14   ECO 2 sign-off      +26          0            +1         0         0         51290  34,292     1.05 GHz speed grade
   S14   ECO 3 sign-off      +26          0            +2         0         0         51279  34,292     1.05 GHz speed grade
   S14   1.05 GHz sign-off   +20          0            +1         0         0         51980  34,292     1.05 GHz speed grade
   S15   sign-off OPEN (23)  +26          0            +1         0         0         51242  34,292     Lost frames, mux runt and the pixel set at a reset
   S15   ECO 1, OPEN (23)    +26          0            +1         0         0         51245  34,292     Lost frames, mux runt and the pixel set at a reset
   S15   ECO 2 sign-off      +26          0            +1         0         0         51290  34,292     Lost frames, mux runt and the pixel set at a reset
   S15   ECO 3 sign-off      +26          0            +2         0         0         51279  34,292     Lost frames, mux runt and the pixel set at a reset
   S15   1.05 GHz sign-off   +20          0            +1         0         0         51980  34,292     Lost frames, mux runt and the pixel set at a reset
   E9    ECO 4, FAIL (24)    +26          0            +1         0         0         51290  34,292     Lost frames, mux runt and the pixel set at a reset
   G6    grade ECO 4 (24)    +20          0            +1         0         0         51993  34,292     Lost frames, mux runt and the pixel set at a reset
   E10   ECO 4 stage (25)    -            -            -          0         4         -      34,292     Lost frames, mux runt and the pixel set at a reset
   E11   ECO 4 (26)          +27          0            +2         0         0         51290  34,292     Lost frames, mux runt and the pixel set at a reset
   G7    grade ECO 4 (26)    +20          0            +1         0         0         51993  34,292     Lost frames, mux runt and the pixel set at a reset
   S16   sign-off OPEN (27)  +26          0            +1         0         0         51242  34,292     Lost frames, mux runt and the pixel set at a reset
   S16   ECO 1, OPEN (27)    +26          0            +1         0         0         51245  34,292     Lost frames, mux runt and the pixel set at a reset
   S16   ECO 2 sign-off      +26          0            +1         0         0         51290  34,292     Lost frames, mux runt and the pixel set at a reset
   S16   ECO 3 sign-off      +26          0            +2         0         0         51279  34,292     Lost frames, mux runt and the pixel set at a reset
   S16   ECO 4 sign-off      +27          0            +2         0         0         51290  34,292     Lost frames, mux runt and the pixel set at a reset
   S16   1.05 GHz sign-off   +20          0            +1         0         0         51980  34,292     Lost frames, mux runt and the pixel set at a reset
   S16   1.05 GHz ECO 4      +20          0            +1         0         0         51993  34,292     Lost frames, mux runt and the pixel set at a reset
   E12   ECO 5 (28)          +27          0            +2         0         0         51959  34,292     Spare cells, the mux's annotated slews and the VALID cut
   G8    grade ECO 5 (28)    +21          0            +1         0         0         52662  34,292     Spare cells, the mux's annotated slews and the VALID cut
   E13   ECO 6, halted (29)  +26          0            +2         0         0         51959  34,292     Spare cells, the mux's annotated slews and the VALID cut
   E14   ECO 6 (30)          +26          0            +2         0         0         51959  34,292     Spare cells, the mux's annotated slews and the VALID cut
   G9    grade ECO 6 (30)    +15          0            +1         0         0         52662  34,292     Spare cells, the mux's annotated slews and the VALID cut
   S17   ECO 5 sign-off      +27          0            +2         0         0         51959  34,292     Spare cells, the mux's annotated slews and the VALID cut
   S17   ECO 6 sign-off      +26          0            +2         0         0         51959  34,292     Spare cells, the mux's annotated slews and the VALID cut
   S17   1.05 GHz ECO 5      +21          0            +1         0         0         52662  34,292     Spare cells, the mux's annotated slews and the VALID cut
   S17   1.05 GHz ECO 6      +15          0            +1         0         0         52662  34,292     Spare cells, the mux's annotated slews and the VALID cut
   C1    outline study (31)  +28 (32)     0            +4 (32)    0 (33)    -         -      26,902     Compact derivative
   C2    global route (34)   -44 (35)     -            -          0         -         -      26,041     Compact derivative
   C3    routed, outline b   +30 (3)      0            -          0         0         -      26,041     Compact derivative
   C4    compact (36)        -            -            -          0         0         51729  26,902     Compact derivative
   S18   compact, FAIL (36)  +35          0            +2         0         0         51729  26,902     Compact derivative
   C5    compact (37)        +31 (3)      0            -4 (3)     0         0         51905  26,902     Compact derivative
   S19   compact sign-off    +38          0            +3         0         0         51905  26,902     Compact derivative
   F1    full FAIL (38)      +43          0            +1         0         0         52596  34,292     Port fixes and release 1.8 layouts
   F2    full1050 FAIL (39)  +25          0            +2         0         0         51917  34,292     Port fixes and release 1.8 layouts
   F3    full, trial (40)    +36 (3)      0            +4 (3)     0         0         52927  34,292     Port fixes and release 1.8 layouts
   F4    full                +36 (3)      0            +4 (3)     0         0         52921  34,292     Port fixes and release 1.8 layouts
   F5    full1050            +17 (3)      0            +4 (3)     0         0         51917  34,292     Port fixes and release 1.8 layouts
   F6    compact             +40 (3)      0            +5 (3)     0         0         51730  26,902     Port fixes and release 1.8 layouts
   S20   full sign-off       +40          0            +2         0         0         52921  34,292     Port fixes and release 1.8 layouts
   S20   full1050 sign-off   +25          0            +2         0         0         51917  34,292     Port fixes and release 1.8 layouts
   S20   compact sign-off    +39          0            +3         0         0         51730  26,902     Port fixes and release 1.8 layouts
   F7    full (41)           +29 (42)     0            +4 (42)    0         0         53245  34,292     Frame numbers and release 1.9 layouts
   F8    full1050 (41)       +18 (42)     0            +4 (42)    0         0         52638  34,292     Frame numbers and release 1.9 layouts
   F9    compact (41)        +27 (42)     0            +4 (42)    0         0         51809  26,902     Frame numbers and release 1.9 layouts
   F10   full                +33 (42)     0            +6 (42)    0         0         53295  34,292     Frame numbers and release 1.9 layouts
   F11   full1050            +23 (42)     0            +7 (42)    0         0         52752  34,292     Frame numbers and release 1.9 layouts
   F12   compact             +41 (42)     0            +6 (42)    0         0         52017  26,902     Frame numbers and release 1.9 layouts
   S21   full, FAIL (43)     +43          0            +4         0         0         53295  34,292     Frame numbers and release 1.9 layouts
   S22   full sign-off       +43          0            +4         0         0         53295  34,292     Frame numbers and release 1.9 layouts
   S22   full1050 sign-off   +26          0            +4         0         0         52752  34,292     Frame numbers and release 1.9 layouts
   S22   compact sign-off    +46          0            +4         0         0         52017  26,902     Frame numbers and release 1.9 layouts
   F13   full (44)           +46 (42)     0            +6 (42)    0         0         52540  34,292     Configuration hold and release 1.10 layouts
   F14   full1050 (44)       +4 (42)      0            +6 (42)    0         0         52576  34,292     Configuration hold and release 1.10 layouts
   F15   compact (44)        +59 (42)     0            +6 (42)    0         0         52788  26,902     Configuration hold and release 1.10 layouts
   F16   full (45)           +54 (42)     0            +6 (42)    0         0         52337  34,292     Configuration hold and release 1.10 layouts
   F17   full1050 (45)       +16 (42)     0            +6 (42)    0         0         52170  34,292     Configuration hold and release 1.10 layouts
   F18   compact (45)        +56 (42)     0            +6 (42)    0         0         52886  26,902     Configuration hold and release 1.10 layouts
   F19   full1050 (46)       +16 (42)     0            +8 (42)    0         0         52261  34,292     Configuration hold and release 1.10 layouts
   F20   full                +47 (42)     0            +8 (42)    0         0         52422  34,292     Configuration hold and release 1.10 layouts
   F21   compact             +58 (42)     0            +6 (42)    0         0         53042  26,902     Configuration hold and release 1.10 layouts
   F22   full1050            +17 (42)     0            +8 (42)    0         0         52306  34,292     Configuration hold and release 1.10 layouts
   F23   full (47)           +47 (42)     0            +8 (42)    0         0         52422  34,292     Configuration hold and release 1.10 layouts
   S23   full (48)           +53          0            +4         0         0         52422  34,292     Configuration hold and release 1.10 layouts
   S23   compact (48)        +57          0            +4         0         0         52886  26,902     Configuration hold and release 1.10 layouts
   S24   full sign-off       +53          0            +4         0         0         52422  34,292     Configuration hold and release 1.10 layouts
   S24   full1050 sign-off   +22          0            +4         0         0         52306  34,292     Configuration hold and release 1.10 layouts
   S24   compact sign-off    +59          0            +4         0         0         53042  26,902     Configuration hold and release 1.10 layouts
   ====  ==================  ===========  ===========  =========  ========  ========  =====  =========  ==========================


(2) Shift mode; in S1 the functional modes held +3 ps, in S4 -1.5 ps.

(3) The flow's own timer after detailed routing, before the ECO stage.

(4) The flow stopped ahead of detailed routing: on global routes a scan_in
port was still timed on core_clk while its chain had moved to the pixel
domain, and hold cells on it broke that bound. The constraints were
corrected for R3.

(5) Clean ``make signoff`` with ``--record``; the own scripts passed but the
annotated switch runs' mux phase (Whewellite-RTC Release Notes, section 2).

(6) Clean ``make signoff`` with ``--record`` of release 1.0's layout and of
ECO 1. Open: the resets run's ring-reset frame and the checks that need
every run to pass, and the annotated switch runs' mux phase.

(7) ECO 1's configuration: the goal on nets routed again missed (21 against
20).

(8) ECO 1's configuration: the rebuilt check failed on a view committed
before the ECO stage's last change. S9 ran ECO 1's configuration alone with
the renewed views and ``--record``.

(9) ECO 2's first sign-off, before the testbench followed the revised
reset specification: the goal on nets routed again missed (75 against 73,
the plan had left out the two removed nets), the copied logic met two reset
ports ahead of their buffers, and the bench's port checks failed.

(10) ECO 2's stage taking ports after their buffers; every check but the
bench's was run, and all passed.

(11) Clean ``make signoff`` with ``--record`` of release 1.0's layout, ECO 1
and ECO 2. Release 1.0 and ECO 1 are open on their resets rows only, and
the annotated switch runs' mux phase is open for all three.

(12) ECO 2's configuration: mutants 24 of 30 caught (80%, against 85%).
S11 ran it alone after the bench gained tests for the survivors.

(13) ECO 3's stage with each gate in place of the leaf buffer alone; the
flow's timer found hold at the macro inputs 3.4 ps short. No sign-off was
run.

(14) ECO 3's configuration, stopped after the frozen check failed on the
macros' clock pins, which its table did not yet except.

(15) ECO 3's configuration: 50 nets routed again against the goal of 47,
and no record row yet; every other check passed.

(16) ECO 3's configuration with ``--only frozen,slack,electrical,routing,goals``.

(17) Clean ``make signoff`` with ``--record`` at commit fc29f6c of release
1.0's layout, ECO 1, ECO 2 and ECO 3, run two configurations at a time.
Release 1.0 and ECO 1 are open on their resets rows only, ECO 2 and ECO 3
give SIGNOFF PASS, and the annotated switch runs' mux phase is open for all
four.

(18) The speed grade's first build, with the release's flow and the grade's
constraints alone: the frozen check failed on 551 pins that the pin placer
had moved, the reset bound of 1 ns on the grade's limit of 0.952 ns, and
the record row. Every other check passed.

(19) Detailed routing refused to start on global routes under -20 ps (G1
-154.1 ps, G2 -108.9 ps).

(20) The speed grade's configuration without ``--record``: every check
passed but the record row.

(21) Copies of G3 with the driver of the 120 Hz gate's enable resized (G4
NAND2x2 LVT, G5 NAND2x2 RVT), judged by the annotated switch runs, whose SS
runs lost frames. No sign-off was run to its end.

(22) Clean ``make signoff`` with ``--record`` at commit 2e1b82d of release
1.0's layout, ECO 1, ECO 2, ECO 3 and the 1.05 GHz speed grade, three
configurations at a time. ECO 1's run was killed for memory after 181 s,
and its configuration was run again alone on the same build with
``--record``. Release 1.0 and ECO 1 are open on their resets rows only;
ECO 2, ECO 3 and the speed grade give SIGNOFF PASS. Every layout equals
the one before it: release 1.0 and the ECOs S13's, the speed grade G3's.

(23) Clean ``make signoff`` with ``--record`` at commit f77a192 of release
1.0's layout, ECO 1 to ECO 4, the speed grade and its ECO 4, two
configurations at a time. Release 1.0 and ECO 1 are open on their resets
rows only, and ECO 2, ECO 3 and the speed grade give SIGNOFF PASS. Every
earlier layout equals the one before it by checksum.

(24) ECO 4's first stage, with the new cells beside the enable registers,
signed off in run S15: only the goal on nets routed again failed (35
against 33, and 36 against 35 for the speed grade's), because the router
moved standing wires to reach the new cells.

(25) The same stage with every standing wire held fixed: detailed routing
ended with 4 M2 violations after 22 rounds, and no sign-off was run.

(26) The stage with the new cells in the nearest rows clear of standing
wiring, signed off without ``--record``: every check passed, and the goal
rows of ``signoff/pending`` were removed.

(27) Clean ``make signoff`` with ``--record`` at commit ad6a2b3 from a
fresh clone, two configurations at a time. Release 1.0 and ECO 1 are open
on their resets rows only; ECO 2, ECO 3, ECO 4, the speed grade and its
ECO 4 give SIGNOFF PASS. Release 1.0, ECO 1 to ECO 3 and the speed grade
equal S15's layouts by 65 checksums of netlists, DEF, Liberty, LEF and
hand-off SDC, and both ECO 4 layouts equal those of E11 and G7. In the
fresh clone the lock check found no lock to compare with and was not
applicable; ``signoff run --only lock`` on the same commit passed for all
seven configurations.

(28) The spare stage on the fourth ECO's final database of each grade: 669
spares in 41 clusters, 153 tie nets routed, no standing wire moved; in the
speed grade the mux's enable gate took the SLVT flavour of its footprint,
and the router renewed the pin access of its two nets.

(29) ECO 6 with each gate between its output buffer and the pin. Its
sign-off failed the electrical check (three ports meeting logic with no
buffer between) and was stopped; the speed grade's run, also started, was
stopped with it.

(30) ECO 6 with each gate ahead of the port's output buffer: ten spares
joined, 22 nets routed, every other wire held.

(31) The compact's three candidate outlines through global route, each in a
folder of its own (``make DERIVATIVE=compact outline-study``); outline c
stopped at spare placement. The figures are outline a's.

(32) The flow's timer on global routes; outline b gave +28 and +4 ps too.

(33) 19 gcell edges of outline a over the router's adjusted capacity, all
with free tracks; detailed routing on that outline left no violation.

(34) The first build, on outline b: the entry check of detailed routing
stopped at -44.4 ps on a ring-to-pixel crossing, after shift hold cells on
its D pin. Setup is now repaired again after shift hold.

(35) Setup slack on global routes as the entry check read it.

(36) Outline a with the enable drivers in the clock cluster, and the south
pins beside the pixel clock pins. S18 failed frozen (five south pins out of
release 1.0's order) and electrical (12 pins of scan_mode's inverted net
over the slew limit at SS); every other check passed.

(37) The south pins east of the pixel clock pins and an inverter copy for
each moved enable driver, at commit 2dd7645; S19 gave SIGNOFF PASS.
(38) The hand-off RTL at 1.0 GHz with its pins placed by rule: sign-off
failed frozen pins (551 off release 1.0's places) and electrical (30
scan_en pins at 0.338 ns against 0.32 ns).
(39) The hand-off RTL at 1.05 GHz: sign-off failed electrical (23 scan_en
pins at 0.359 ns).
(40) A scratch build with the scan_en and scan_mode trees repaired at the
last stage and the pins from release 1.0's floorplan.
(41) The new hand-off RTL with the stock routed margins: a sign-off run of
slack and electrical alone gave +37.0 and +30.6 ps of setup and +1.8 and
+2.2 ps of hold on F7 and F9, below release 1.8's figures.
(42) The flow's own timer at the final stage.
(43) The new layouts of 1.0 GHz and the compact, stopped once crossings
(the renamed frame start toggle) and rebuilt (views not yet copied) had
failed; every other check that had run passed.
(44) The first form of the configuration hold with release 1.9's settings.
Sign-off of slack and electrical alone: F14 failed electrical (rst_core_n
met logic with no port buffer) and gave +5.0 ps of setup.
(45) The final form with release 1.9's settings. Sign-off of slack and
electrical alone: hold +2.5 ps on F16 and +3.1 ps on F17, setup +15.6 ps on
F17. F18's annotated high phase at SS was 1.6801 ns.
(46) With the setup aim of the last stage: sign-off setup +18.7 ps.
(47) F20 built again after the delay buffer rule, byte for byte the same.
(48) The layouts F20 and F18 with the bench before the late_switch and
wrap_set cases: SIGNOFF PASS. F18 was then replaced by F21, and S24 ran
every layout with the final bench.

E2 is attempt 2 of ECO 1, on the ECO stage before each replaced cell kept its
place: its sign-off failed the frozen check (record ECO 1). Its annotated
runs were made on the corrected placement.

Cells count every placed instance but taps, fillers and macros. R1 to R3
were built in scratch folders to judge the hold changes one by one: R1 held
chains in tree order, delay cells and no padding, R2 and R3 added the
stepped trees.

Runs that analysed a layout without building one are listed below.

.. table:: Analysis runs

   ====  ==============================================  ==================================
   Run   What                                            Record
   ====  ==============================================  ==================================
   T1    flow timer settings against sign-off, S3        Flow timer against sign-off
   H1    hand-off views of the S3 layout, checked        Checked hand-off views
   M1    ECO 3's final netlist and G0's placement timed  1.05 GHz speed grade
         at 952 ps by path group (make path-groups)
   W1    G4's annotated switch runs, SS and FF, with     Lost frames, mux runt and the pixel set at a reset
         its own sign-off parasitics, 1.4's harness
   W2    G5's, with its own and with the flow's          Lost frames, mux runt and the pixel set at a reset
         parasitics
   W3    G4 and G5 with only the AXI memory's clock      Lost frames, mux runt and the pixel set at a reset
         delayed by 350 ps
   W4    case ring_pixel_reset_in_sync on the RTL of     Lost frames, mux runt and the pixel set at a reset
         release 1.0 to ECO 3, without delays
   W5    annotated runs of the new case, delayed AXI     Lost frames, mux runt and the pixel set at a reset
         memory; G4's edge trace (make switch-trace-SS)
   W6    pixel set replaced in a reset on the grade's    Lost frames, mux runt and the pixel set at a reset
         RTL (make switch-sim-inject)
   W7    edge trace of the copy in a reset, ECO 3 at FF  Lost frames, mux runt and the pixel set at a reset
         and the grade at SS
   W8    annotated mux slews of both ECO 4 layouts       Spare cells, the mux's annotated
         beside the timer's, SS and FF                   slews and the VALID cut
         (make mux-slew-table)
   W9    master swaps of the mux's enable path on        Spare cells, the mux's annotated
         netlist copies, predicted by the table, three   slews and the VALID cut
         annotated at SS
   W10   annotated reset runs on ECO 4's netlist and on  Spare cells, the mux's annotated
         a copy with the three gates inserted by hand    slews and the VALID cut
   W11   ECO 6 trial routes, timed after extraction:     Spare cells, the mux's annotated
         from the reset tree with RVT buffers, and from  slews and the VALID cut
         the pin with SLVT buffers
   W12   all eleven layouts rebuilt from a clean clone   Spare cells, the mux's annotated
         and compared with the build of S16 and S17      slews and the VALID cut
   W13   all twelve layouts rebuilt from a clean clone   Compact derivative
         at 2dd7645 and compared with the builds of
         S16, S17 and S19: 156 of 168 files the same,
         the GDS files but for their time stamps
   W14   the compact's annotated mux slews, SS and FF,   Compact derivative
         on the flow's extraction, with master swaps
         on netlist copies (ten trials)
   W15   the cases of the port fixes on ECO 6's RTL and  Port fixes and release 1.8 layouts
         on the hand-off RTL (tb/run.sh)
   W16   first sign-off runs of F4 and F5, with the      Port fixes and release 1.8 layouts
         bench changed during the run
   W17   the bad inputs of the hand-over, spare,         Port fixes and release 1.8 layouts
         VALID-cut and mux-sites checks
   W18   sign-off's gate-level runs of the release 1.8   Port fixes and release 1.8 layouts
         bench on ECO 6's and the speed grade ECO 6's
         netlists
   W19   the frame cases of run axi_ready on release     Frame numbers and release 1.9 layouts
         1.8's hand-off RTL and on the new one
         (tb/run.sh)
   W20   sign-off's gate-level runs of the new bench on  Frame numbers and release 1.9 layouts
         release 1.8's three layouts
   W21   the late cases of run axi_ready on release      Configuration hold and release 1.10 layouts
         1.9's hand-off RTL and on the new one
         (tb/run.sh)
   W22   sign-off's gate-level runs of the new bench on  Configuration hold and release 1.10 layouts
         release 1.9's three layouts, and the switch
         and wrap cases on the first form (tb/run.sh)
   ====  ==============================================  ==================================
