.. ---------------------------------------------------------------------------
.. compact.rst  Compact derivative on 80% of the die
.. ---------------------------------------------------------------------------

=====================
Compact derivative
=====================

1 Summary
=========

Release 1.7 lays ECO 6's function out afresh at 1.0 GHz on a 200.88 x
133.92 um core, a 28,367 um2 die against the goal of 28,755 um2 (80% of
release 1.0's 35,944 um2). Run C1 compared the outlines, runs C2 to C5
built the layout, and run S19 signed it off on commit 2dd7645. The figures below are from S19 unless a
run is named.

.. table:: Results of the compact derivative (run S19)

   ==============================  ==================  ===================
   Item                            Compact             1.0 GHz ECO 6 (S17)
   ==============================  ==================  ===================
   Verdict                         PASS                PASS
   Die area                        28,367 um2          35,944 um2
   Placed utilization              68.9%               53.9%
   Cells, placed, no fill or taps  51,905              51,959
   Setup slack, SS                 +37.6 ps            +26.3 ps
   Hold slack, FF                  +2.7 ps             +2.4 ps
   rst_core_n to ARVALID, SS       282.6 ps            323.3 ps
   Workload power, TT              38.83 mW            38.86 mW
   Static IR drop                  0.82%               -
   Annotated mux phase, SS / FF    1.6836 / 1.6840 ns  1.6837 / 1.6836 ns
   Spare cells                     605 in 33 clusters  669 in 41 clusters
   ==============================  ==================  ===================

2 Outline study
===============

Three 1.5:1 cores fit the die goal with a logic band of at least 45 um
(Whewellite-RTC Specification, section 11.7). Each was built through
global route by the release's flow with the compact's settings and spare
plan (``make DERIVATIVE=compact outline-study``, run C1 on the final flow),
and its placement checked by the floorplan check. The study's report is
given below.

.. table:: Outline study (run C1)

   =======  ===============  =========  =====  ===========  ===========  ======  ===========  =============  ============================
   Outline  Core (um)        Die (um2)  Util.  Densest bin  Gcells over  After   Setup,       Setup, global  Floorplan check
                                               (10.8 um)    capacity     repair  placed (ps)  route (ps)
   =======  ===============  =========  =====  ===========  ===========  ======  ===========  =============  ============================
   a        200.88 x 133.92  28,367     68.9%  62.3%        19           19      -5.9         +27.5          passed
   b        197.64 x 131.76  27,483     71.1%  62.6%        3            3       +23.5        +27.5          fails macro_side of bank 3
   c        194.40 x 129.60  26,613     -      -            -            -       -            -              not reached: no free span of
                                                                                                             5.4 um for piece b of
                                                                                                             pixel_out within 30 um
   =======  ===============  =========  =====  ===========  ===========  ======  ===========  =============  ============================

Outline a is the compact's outline. Outline b routed with 3 gcell edges
over the router's adjusted capacity and the same slack at global route, but
its window banks reach 0.06 um past the core centre, against the macro
row's order, and outline c stopped at spare placement. On outline a the
gcells over the adjusted capacity lie in the two channels of the window
banks' pairs, at the feet of their pins, and all have free tracks. Detailed
routing left no router violation. No bin of 10.8 um is over 63% full,
because the placer spreads the cells to its density of 0.60.

3 Floorplan
===========

The floorplan script and its settings are those of release 1.0, with the
core written as a fixed size and a die bound (``flow/compact.tcl``). What
moved against release 1.0 is given in the specification, section 11.7.
The first builds put the south pins next to the pixel clock pins,
because the pin placer followed the narrower die, and sign-off's frozen
check failed on five pins of the south edge out of release 1.0's order. The
south group now stays east of the pixel clock pins, as in release 1.0.
While the south pins stood there, shift hold took 809 cells on crossing D
pins at the tree stage, and four more at global route put a ring-to-pixel crossing
44 ps past its one-period bound. Setup is now repaired again after shift
hold at global route, keeping every buffer. Once the pins stood in release
1.0's order, shift hold took 19 cells on crossing D pins at the tree stage.

4 Pixel mux enables
===================

The annotated slew table of release 1.6 traced the mux's distortion to the
SDF's single slew per pin: where a gate's enable arc gives a slower output
slew than its clock arc, the SDF takes the enable's at SS, and a faster one
at FF. The compact's enable drivers first took the master of their gate's
clock driver (NAND2x2 in SLVT, NOR2x2 for the 90 Hz enable). Placement had
put them 35 um north of the mux, towards scan_mode's wide net, and their
wires slowed the enable at gate0's B pin to 63 ps at SS against the clock's
24 ps at its A pin. The drivers now join the clock cluster, and each one's
scan_mode input takes a copy of its inverter there, so that the constant
net is not stretched past the slew limit (sign-off's electrical check
failed on 12 of its pins at 447 ps before the copy). The table's rows at
gate0 and the combine cell, func120 at SS, with the flow's own extraction,
are given below.

.. table:: gate0 and the combine cell, func120, SS, before and after (flow extraction)

   ====================================  =====================  =====================
   Row                                   Drivers placed by      Drivers in the
                                         placement (C2)         cluster (C4)
   ====================================  =====================  =====================
   Enable slew at gate0 B, rise / fall   63.0 / 54.6 ps         21.0 / 17.7 ps
   gate0 output slew, SDF, rise / fall   27.1 / 23.6 ps (B, B)  20.0 / 14.0 ps (A, B)
   gate0 output slew, mode, rise / fall  20.2 / 13.3 ps         20.0 / 13.1 ps
   Combine share change, SDF less mode   -2.50 ps               -0.26 ps
   Mux phase, SS / FF                    1.6817 / 1.6840 ns     1.6837 / 1.6837 ns
   ====================================  =====================  =====================

With the drivers in the cluster, the enable still sets gate0's falling
output slew at SS (14.0 against 13.1 ps), and at FF it sets both of gate0's
output slews from below (7.3 / 7.0 against 10.1 / 7.3 ps). The combine cell's
rising slew at FF comes from the idle branch. On the flow's extraction, by the
timer with the enables held, the clock path's own distortion is +0.09 ps at
SS and -0.04 ps at FF, which the simulator's rounding of each delay to
0.1 ps makes 0.0 and -0.2 ps, so there the FF phase is short even if no
enable set a slew. On sign-off's parasitics the same figures are +0.37 and
+0.14 ps (section 7). Drivers of
other sizes and flavours, and other flavours of the combine cell, were
tried on the same netlist and parasitics, with the SDF written again and
the table summed, before any change to the layout. The distortion at the
combine output after the simulator's rounding is given below. A phase
passes with at most 0.1 ps either way.

.. table:: Trials of the enable drivers and the combine cell (flow extraction)

   ==========================  ===============  =======  =======
   gate0 / gate1 driver        Combine cell     SS       FF
   ==========================  ===============  =======  =======
   NAND2x2 / NOR2x2, SLVT      NAND2xp67, LVT   -0.3 ps  -0.3 ps
   NAND2x2 / NOR2x2, LVT       NAND2xp67, LVT   -0.3 ps  -0.3 ps
   NAND2x2 / NOR2x2, RVT       NAND2xp67, LVT   -0.4 ps  -0.3 ps
   NAND2x1p5 / NOR2x1p5, SLVT  NAND2xp67, LVT   -0.2 ps  -0.3 ps
   NAND2x2 / NOR2x2, SLVT      NAND2xp67, SLVT  -0.9 ps  -0.4 ps
   NAND2x2 / NOR2x2, SLVT      NAND2xp67, RVT   +0.4 ps  -0.2 ps
   NAND2x1p5 / NOR2x1p5, SLVT  NAND2xp67, RVT   +0.4 ps  -0.2 ps
   NAND2x1 RVT / NOR2x2 SLVT   NAND2xp67, RVT   -0.2 ps  -0.2 ps
   NAND2x1 LVT / NOR2x2 SLVT   NAND2xp67, RVT   0.0 ps   -0.3 ps
   NAND2x1 SLVT / NOR2x2 SLVT  NAND2xp67, RVT   +0.2 ps  -0.3 ps
   ==========================  ===============  =======  =======

No trial passes at both corners, so the layout keeps the first row, the
masters of the clock drivers, and the combine cell of the netlist. The
90 Hz driver changes nothing in func120. The sign-off run's figures are in
section 7.

5 Closure
=========

Setup on the flow's estimates was -5.9 ps after placement and -61.6 ps
after the tree was built, +34.2 ps after the tree stage's repair, and
+27.5 ps on the global routes, where the entry check of detailed routing
read it. The hold cells by class and
stage are given below (``reports/*_hold_buffers.rpt`` of the build).

.. table:: Hold cells by stage and class (run C5)

   ==================  =====  =====  ======  ======  =====  =====
   Class               Tree   Tree,  Global  Global  ECO    ECO,
                              shift  route   route,  stage  shift
                                             shift
   ==================  =====  =====  ======  ======  =====  =====
   macro input         1138   0      3       0       3      0
   scan input          11     2      6       0       1      0
   crossing D          0      19     0       0       0      0
   port input          220    56     1       3       4      0
   domain D            137    0      52      0       0      0
   total with padding  1523   77     64      4       9      4
   ==================  =====  =====  ======  ======  =====  =====

The ECO stage found 8 functional hold endpoints under its 4 ps margin and 8
in shift, added 13 cells and routed 25 nets again, and ended with no
violation in the flow's timer.

6 Sign-off
==========

Run S19 signed the layout off on commit 2dd7645 with ``make
DERIVATIVE=compact SIGNOFF_FLAGS=--record signoff-run``: SIGNOFF PASS, 30
checks passed and antenna, levels, faults and record not applicable. Run
S18, on the layout before the south pins kept their order and before the
enable drivers' inverter copies, failed two checks and passed the rest:

- frozen, pin_order: five pins of the south edge (fs_vsync_in,
  fs_vsync_out, pix_120, pix_90 and rst_pix_n) out of release 1.0's order;
- electrical, slew at SS: 12 pins of scan_mode's inverted net over the
  320 ps limit, the worst at 446.8 ps, after its enable driver had moved to
  the clock cluster.

The sign-off figures of S19 are given below. They are written to the
sign-off figures table.

.. table:: Sign-off figures (run S19)

   ===========================  ============================
   Figure                       Value
   ===========================  ============================
   Die and core area            28,367 and 26,902 um2
   Cell area, placed cells      8,430.7 um2, 51,905
   Synthesized cells            45,547
   Setup slack, SS, both modes  +37.6 ps
   Hold slack, FF               +2.7 ps
   Shift hold slack, SS / FF    +7.1 / +2.7 ps
   rst_core_n to ARVALID, SS    282.6 ps (bound 350 ps)
   Workload power, TT           38.83 mW (goal 40.0 mW)
   Static IR drop               0.82% (limit 2%)
   Wire length                  331,580 um
   Router and DRC violations    0 and 0
   Mutants caught               90%, survivors 11, 19 and 28
   ===========================  ============================

The worst setup path runs from u_interp's state weight register to its
value register, and the next from u_blend's tag register and from the
axi_wready port. The excerpt of the run is in the run records' sign-off
excerpt.

7 Own scripts
=============

``make DERIVATIVE=compact signoff-scripts`` ran after S19. Every script
passed but ``sim-checks-sdf``, whose SS run is short, and every bad case was
rejected as required. The figures are given below.

.. table:: Own scripts on the S19 layout

   =======================  =========================================================================
   Script                   Result
   =======================  =========================================================================
   clock-report             core_clk skew 29.2 ps, insertion 297.6 ps; pixel skew 8.5 ps,
                            insertion 330.3 ps (func120) and 329.3 ps (func90); ring_clk skew 13.3 ps
   check-floorplan          die 28,367 um2, utilization 68.9% (held to 69%), aspect 1.500,
                            SLVT 4.9%, 16 chains of 488 to 844 registers
   check-floorplan-die-bad  the floorplan stops at a 29,295 um2 die
   spare-check              605 spares in 33 clusters, farthest register 22.1 um away
   mux-sites                at least 4 free sites beside each mux cell; fails ECO 6's layout
   sim-checks               switch, reset and scan runs on the RTL and the final netlist
                            passed, and the bad cases were rejected
   switch-sim-inject        port_values passed with unknown and random sets
   sim-checks-sdf           SS: high 1.6844 ns, low 1.6836 ns, fails mux_phases and the
                            reset items on that phase; FF: 1.6840 and 1.6840 ns, 15 of 15
                            items passed; the bad case is rejected
   mux-slew-table           func120 +0.4 ps at SS (mode +0.6 ps) and 0.0 ps at FF
                            (mode +0.1 ps), after the simulator's rounding
   mux-handover-timing      least busy crossing slack 289.2 ps against 500 ps
   mux-enable-timing        enable hold slack 250.9 ps at SS and 125.6 ps at FF
   reset-reach              10 held registers, 0 faults
   axi-reset-sim            latest VALID fall 266.7 ps at SS and 143.4 ps at FF against
                            350 ps; fails ECO 5's layout on bound
   check-views              abstract, six timing views and three SDC files passed, and
                            the broken copies were rejected
   clock-duty, leakage      ran; figures in the build's reports
   =======================  =========================================================================

8 Not checked
=============

- The outline study's figures come from the flow's own timer and router;
  only outline a was signed off.
- The mux trials of section 4 used the flow's extraction, not sign-off's,
  on the layout before the pins kept their order. On sign-off's parasitics
  the SS distortion is +0.4 ps, where the flow's gave 0.0 ps after rounding.
- ``make signoff`` as a whole, with every configuration, was not run from a
  clean checkout in this release. All twelve layouts were rebuilt from a
  clean clone at commit 2dd7645 (run W13) and compared with the builds that
  runs S16, S17 and S19 signed off: 156 of 168 netlist, DEF, SPEF, LEF,
  Liberty and SDC files are the same byte for byte, and the twelve GDS
  files differ only in their header time stamps.
- The DRC deck ran on 59 of the die's 294 windows, and the SRAMs are black
  boxes, as in every run.
