.. ---------------------------------------------------------------------------
.. eco1.rst  ECO 1, pixel clock mux with matched edges
.. ---------------------------------------------------------------------------

=========================================
ECO 1: pixel clock mux with matched edges
=========================================

1 Cause
=======

The switch simulation of release 1.0's final netlist with the sign-off's
delays showed a shortest low phase of 1.669 ns at SS and 1.679 ns at FF at
the mux output, against half the 297 MHz period (1.684 ns), with the clock
equally short when it does not switch (run S6). Every cell from the pix_120
port to the mux output delays its falling output more than its rising one.
The timer's arrivals on the release layout (``make clock-duty``, run S8:
the flow's extraction, the path's side inputs cut, SS and TT late
arrivals, FF early) put the distortion at the stages below.

.. table:: Distortion of pix_120 along the release path, SS late (ps)

   ================================  ====================  ===========  ==========
   Output pin                        Cell                  Stage        Cumulative
   ================================  ====================  ===========  ==========
   ``clkbuf_0_pix_120/Y``            BUFx16f_ASAP7_75t_L   +2.4         +2.4
   ``u_pix120_tmux.u_select/Y``      AO22x2_ASAP7_75t_L    +5.9         +8.3
   ``u_pix_gfmux.u_gate0.u_icg``     ICGx2_ASAP7_75t_L     +1.2         +9.6
   ``u_pix_gfmux.u_combine/Y``       OR2x2_ASAP7_75t_L     +5.0         +14.5
   ================================  ====================  ===========  ==========

A positive figure widens the high phase and shortens the low phase by as
much. The requirement holds only where the distortion is zero at every
corner, so the aim of the ECO is the smallest distortion that the cells
allow.

2 Attempts
==========

Three attempts were made, each on a different principle. Attempt 1 swapped
single cells of the release path. Attempt 2 built the path from NAND2 stages
in pairs of like cells, so that each edge passes one cell of a pair rising
and the other falling. Attempt 3 kept the pairs and chose each stage's drive
and threshold flavour from the timer's rise and fall arrivals at SS, TT and
FF together, so that the pairs also cancel the port buffer and each other's
residue. The table below gives the distortion at the mux output by timing
(``make clock-duty``) and the shortest phases of the annotated switch
runs (SS at the maximum of each delay, FF at the minimum, 0.1 ps precision,
scan pins held in the SDF, section 4).

.. table:: Attempts, pix_120 at the mux output

   =========  ====================================  ======  ======  ======  =================  =================  =====
   Attempt    Path                                  SS      TT      FF      Annotated SS       Annotated FF       Run
                                                    (ps)    (ps)    (ps)    high / low (ns)    high / low (ns)
   =========  ====================================  ======  ======  ======  =================  =================  =====
   release    AO22x2, ICGx2, OR2x2                  +14.5   +8.6    +3.0    1.6928 / 1.6711    1.6865 / 1.6795    S8
   1          nine single swaps on the release      +11.8   -       -       not run            not run            S6
              path, best of them (1)
   2          NAND2x1 LVT in every stage            +6.7    +5.8    +4.1    1.6888 / 1.6792    1.6883 / 1.6797    E2
   3          NAND2 xp5 SLVT, x2 SLVT, x1 SLVT,     +0.0    -0.2    +0.0    1.6834 / 1.6846    1.6838 / 1.6842    S8
              xp67 LVT
   =========  ====================================  ======  ======  ======  =================  =================  =====

(1) Run S6's analysis with the flow's extraction and no derates
(Refresh switch with back-annotated delays, section 7); TT and FF and the
annotated runs were not run for each swap.

Attempt 2 halved the distortion at SS but left 4 to 7 ps, because the two
cells of a pair do not see the same input slew and load. The first NAND of
the test select is driven over the 87 um wire from the port buffer and
loads only its partner, while its partner drives the gate and the enable
registers' tree. Its rise and fall differ by 9.9 ps at SS, its partner's by
6.7 ps the other way. The port buffer's 2.4 ps has no partner at all.

Attempt 3 searched each stage over six drive strengths and three flavours of
NAND2, one stage at a time from three starts, for the smallest of the three
corners' distortions at once, with the timer's arrivals on the attempt 2
layout. The combine was kept to the OR2's width and the test select's
output to the AO22's, so that both take their predecessor's place. The best
set read -0.2, -0.2 and +0.1 ps there. The search ran as a scratch script
and is not kept in the project. Its result is the masters that the patch
names, and the figures in the table come from ``make clock-duty`` on the
layout built with them.

3 The ECO
=========

The ECO changes only the cells of the two pixel clock paths up to the mux
output. The RTL change is ``eco/pixel_clock_mux.patch`` (a new wrapper
``rtc_balanced_clock_mux`` for the two pixel test selects, and NAND2 gates
and combine in ``rtc_glitchfree_mux``), applied by make to a copy of the RTL,
which is synthesized again as the reference of equivalence. The ECO stage
``flow/eco_pixel_clock.tcl`` runs on the release's final database: it
removes the old cells, adds each new cell with the master that the patched
RTL names, places cells that keep a removed cell's name in its place and
orientation and the others beside the mux with every standing cell locked,
routes again only the nets whose pins changed, and fills. The release's
final, GDS and hand-off stages then run unchanged on the result. The pixel
tree below the mux output is not rebuilt.

.. table:: ECO figures (run S8, sign-off frozen check)

   ========================  ======  ======  ==================================================
   Figure                    Plan    S7      Cells or nets
   ========================  ======  ======  ==================================================
   Cells added               7       7       test-select NAND2 pairs' inputs (4), gates (2),
                                             gate 0's enable NAND2
   Cells removed             4       4       two ICG, the enable inverter, a tie cell
   Cells resized             3       3       both test selects and the combine, under their
                                             names and in their places
   Cells moved               0       0
   Nets routed again         22      22      19 whose pins changed, the removed tie's net and
                                             two neighbours whose tracks the router took
   ========================  ======  ======  ==================================================

The sign-off configuration ``signoff/whewellite_rtc_eco1.toml`` includes the
locked limits unchanged and holds ports, pins, pin order, outline, placement
and clock tree to the release's final layout, with each changed cell listed
under ``except``. The table below compares the ECO's sign-off with the
release's, both built in run S8. The ECO's first sign-off in S8 failed only
its rebuilt check, because the committed views predated the last change of
the ECO stage; with the views renewed it was run again as S9.

.. table:: Release and ECO (runs S8 and S9)

   ==================================  ====================  ====================
   Figure                              Release (S8)          ECO 1 (S9)
   ==================================  ====================  ====================
   Verdict                             OPEN                  OPEN
   Setup slack, SS                     +26.3 ps              +26.3 ps
   Hold slack, FF                      +1.4 ps               +1.4 ps
   Equivalence                         with the RTL          with the patched RTL
                                                             synthesized again
   Frozen check                        not set               7 of 7 items
   Pixel skew / insertion, func120     12.0 / 333.4 ps       12.0 / 330.9 ps
   Pixel skew / insertion, func90      12.0 / 331.0 ps       12.0 / 322.7 ps
   Static drop, TT                     1.68%                 1.68%
   Power, workload                     58.1 mW               58.1 mW
   Cells, final                        51,242                51,245
   ==================================  ====================  ====================

The open items of both are the bench's ring reset frame and the checks that
need every run to pass (``signoff/pending``). The sign-off's excerpt is in
``runs/signoff_excerpt.txt``.

The first full sign-off of attempt 2 (run E2) failed its frozen check: the
two test selects that keep their names were legalized off their old places,
because the new cells were all dropped at one point before legalization. The
ECO stage now sets each such cell in its predecessor's place and orientation
and locks it with the standing cells. Run S7 then failed its goal on nets
routed again (21 against 20, a goal set from one earlier count). The
combine's output net had kept its wire although its driver's master
changed, and the router mended it on its own. The stage now routes such nets
again itself, and the goal counts nets by cause.

4 Annotated runs
================

Two settings of the annotated switch runs were changed during the ECO,
because they moved the measured phase by more than the distortion left.
Both apply to the release's runs as well, and the table in section 2 uses
them throughout.

- The runs were made at 1 ps precision, which rounds each of the path's ten
  cell and wire delays on its own. Attempt 3's SS run read 1.682 / 1.686 ns
  at 1 ps and 1.6817 / 1.6863 ns at 0.1 ps. The runs now resolve 0.1 ps.
- The SDF was written with every input free. The timer takes a cell's
  output slew as the worst over its inputs, so the static ``scan_mode`` net,
  with a slow edge from its long wire, set the slew at the test select's
  cells instead of the clock edge. The SDF is now written with
  ``scan_mode`` and ``scan_en`` held at 0, as every annotated run holds them,
  and every arc keeps its delay (602,714 IOPATH rows either way).

The same effect from gate 0's enable, which does switch, is kept small by
driving it from a strong NAND2 beside the gate. With both changes attempt
3's SS run read 1.6833 / 1.6847 ns (run S7). What is left is the difference
between the timer's figures, taken from the clock edge alone, and the
annotated runs in section 2.

5 Not checked or open
=====================

- The requirement is still missed: the annotated runs show phases below
  1.684 ns by fractions of a picosecond (section 2). It needs zero distortion
  at every corner, and three attempts left 0.6 ps at SS and 0.2 ps at FF
  in the annotated runs. The pending row stays with the best figure.
- TT is judged by the timer alone; the annotated runs are at SS and FF.
- The timer's figures take the clock edge alone (the path's other inputs are
  cut), the annotated runs the SDF's delays. Their difference, up to 0.6 ps
  at SS, comes from the enables' slews in the SDF and was not removed.
- The pix_90 path uses the pix_120 path's cells and was not tuned on its
  own: 2 ps at SS by timing, against phases of 2.24 ns.
- The NAND gates have no latch, so each enable must change only while its
  clock is low. No timing check covers this: in both functional modes case
  analysis holds the enable registers, so the timer sees no path into the
  gates' enable pins. The enable registers take the falling edge of the
  same clock through the tree behind the test select, so gate 0's enable
  changes 152 ps after its clock falls at FF (early arrivals, without case
  analysis), and the next rising edge comes 1.68 ns later. The annotated runs
  switch 30 times at drifting phases at SS and FF with no phase shorter than
  the steady clock's.
- The annotated SS runs report a setup violation at the sampler's clock
  gate when a pixel reset is asserted during a switch (release and ECO
  alike). Reset assertion is asynchronous by design; the effect of a
  clipped pulse was reasoned about, not simulated apart.
- Equivalence holds the ECO netlist to the patched RTL synthesized again,
  not to release 1.0's netlist; the RTL check compares it with the patched
  RTL.
