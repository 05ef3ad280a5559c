.. ---------------------------------------------------------------------------
.. grade1050.rst  The 1.05 GHz speed grade
.. ---------------------------------------------------------------------------

=============================
The 1.05 GHz speed grade
=============================

1 Release 1.3 at 952 ps
=======================

The speed grade runs core_clk at 952 ps with release 1.3's function,
outline, pins and macro sites. The AXI ports keep their 650 ps budgets, so
302 ps remain inside the block instead of 350. Setup uncertainty is 29 ps
(3% rounded up) and the crossing bound is 952 ps.

ECO 3's final netlist was timed against the grade's constraints with the
sign-off's parasitics of run S13 and its register libraries, in every mode
at SS and FF (``make path-groups``, scripts/path_groups.tcl). Each endpoint
is counted once, at its worst path, in the first group that matches it.
Only the AXI inputs fail, at SS in both refresh modes. Hold does not depend
on the period and is as in S13.

.. table:: ECO 3's layout at 952 ps, func120 at SS (func90 gives the same)

   ==================  =========  =======  ========  ========  ====================================
   Group               Endpoints  Failing  TNS (ps)  WNS (ps)  Worst path
   ==================  =========  =======  ========  ========  ====================================
   AXI inputs          353        188      -1089.7   -19.6     axi_arready to the AR slice
   AXI outputs         205        0        0         +42.5     W slice to axi_wdata
   Gray pointers       28         0        0         +738.7    ingress read pointer
   Other crossings     929        0        0         +506.1    pixel set to frame control
   Window reads        492        0        0         +615.1    bank 0 read data
   Table words         384        0        0         +634.9    red table read data
   FIFO macro reads    100        0        0         +647.5    ingress read data
   SRAM inputs         1122       0        0         +578.4    window bank 3 write data
   Encoder loop        2166       0        0         +146.9    reconstruct register
   Core registers      17244      0        0         +16.4     frame step to sampler pixel
   ==================  =========  =======  ========  ========  ====================================

The two figures that were scaled from S13 are confirmed: the AXI inputs at
-19.6 ps against about -20, and the core registers at +16.4 ps against
about +17. The worst AXI inputs are the READY paths into the AR, AW and W
slices and the write counters, which run through the READY fan-out to
every slice register. The encoder's loop keeps 147 ps, and the macro reads
keep over 600 ps, because every macro has registers on both sides. Hold at FF is
+2.4 ps at a window bank input, as in S13.

At FF every group meets setup (the AXI inputs keep +105.8 ps) and the
worst hold is +2.4 ps. In shift every group keeps over 3.9 ns of setup, and
hold is +14.8 ps at SS and +2.4 ps at FF. func90 gives the same figures as
func120 in every group, because the core paths do not depend on the
refresh clock.

Release 1.3's RTL was then synthesized at 952 ps and placed by the
release's flow with no other change (run G0). Its placed database, timed
the same way with the placement's wire estimate, meets setup in every
group at SS: the AXI inputs keep +15.8 ps and the core registers +17.3 ps.
Hold misses only at the SRAM inputs (-32.3 ps at FF) and at AXI and scan
inputs (-1.6 and -2.1 ps), as it must before hold repair.

2 Plan
======

One group fails, and the fixes below were weighed for it. The slack that
the plan expects at sign-off follows the table.

.. table:: Fixes weighed for the AXI inputs

   ======================================  ======================================  ==========
   Fix                                     Weighed                                 Taken
   ======================================  ======================================  ==========
   Synthesis at 952 ps                     the READY fan-out and the write         yes
                                           counters are mapped for the period;
                                           G0 placed keeps +15.8 ps
   Repair of the flow at every stage       sizing and Vt by slack, as released     yes
   Register placement at the AXI edge      G0 meets at placement without a fence   no
                                           or region
   Port buffering                          every port has its buffer; the driver   no
                                           and load are the specification's
   Useful skew of the AXI port registers   bounded by the sign-off's port skew     no
                                           of 47.6 ps, and it takes hold margin
                                           from the same ports
   Floorplan regions and channels          the outline, pins and macros stay       no
   RTL change (a retimed READY)            the encoder and table paths meet; the   no
                                           AXI paths meet after synthesis
   ======================================  ======================================  ==========

The expected result is setup of at least +10 ps at SS, hold of at least
+1 ps at FF, and every other figure as in release 1.3. No RTL change is
made, so the review table has no new section. The plan was written after
run G0 had run to the end, because the whole flow takes two minutes, and
after its sign-off had started.

3 Runs
======

Each run is one build of ``make grade1050`` (or a copy of it in a scratch
folder), judged at placement, global route and the final stage by the
flow's own timer and, where named, by sign-off.

G0: release flow, pins by the pin placer
----------------------------------------

G0 changed only the constraints: the core period, uncertainty and crossing
bound come from the grade's constraints folder. It met timing in the flow
(+24.9 ps setup, +4.1 ps hold) and at sign-off (+30.4 ps at SS, +2.2 ps at
FF), with 39.20 mW of workload power. Sign-off failed three checks:

.. code-block:: text

   FAIL  frozen  pins: 551 changes: axi_araddr[0] (was M5 38.304 155.436 ...,
                 is M5 56.16 155.436 ...)
   FAIL  sdc     limits/func120: set_max_delay: 1 (at most 0.952)
   ERROR record  runs/signoff.csv has no row for whewellite_rtc_1050

The pin placer chooses each group's offset from the netlist, so a new
synthesis moved the AXI groups by 17.9 um. The reset inputs were bounded at
1 ns, over the grade's limit of one core period. The clock duty at the mux
output was also worse than release 1.3's (+7.2 ps at SS for pix_120,
against +0.0), because the tree builder had sized each functional pass gate
of the pixel test muxes from NAND2xp5 to NAND2x2.

Fixes: the grade's floorplan takes every pin from the released floorplan's
DEF, the reset bound is one core period (952 ps, within the specification's
1 ns), and the pixel clock path cells were held dont_touch ahead of the
tree.

G1: released pins
-----------------

With the released pins, placement ended at -11.1 ps on the AXI write
counters. The pixel path cells, held ahead of the tree, raised the core
tree's latency from 271 to 300 ps and its maximum to 370 ps, and the scan
shift hold misses between the domains from 60 to 218 ps. Detailed routing
refused to start:

.. code-block:: text

   detail route: setup slack on global routes -154.1 ps
   axi_awready -> input3655 (HB3xp67) -> ... -> u_axi.axi_wdata[36]/D

Shift hold repair had turned the axi_awready port buffer into a delay cell,
and every W path through it lost 124 ps. Fixes: the AXI ports' own buffers
are kept out of hold repair, and the pass gates' masters are restored after
the tree and its balance instead of being held ahead of it, because the
test gates carry scan_clk to the cluster.

G2: AXI port buffers kept, pass gates restored
----------------------------------------------

The pass gates came back to NAND2xp5 after the tree, and the core tree and
the shift misses returned to G0's figures. Detailed routing still refused
to start:

.. code-block:: text

   detail route: setup slack on global routes -108.9 ps
   axi_awready -> hold9848 (HB2xp67) -> input3655 -> ... -> hold9847 (HB3xp67)
       -> u_axi.axi_wdata[60]/D

In shift, the core registers were clocked 543 ps after scan_clk's port at
SS, against 339 ps for core_clk in func120 and 375 ps in ECO 3's layout.
Placement repair had put a pair of inverters on the scan_clk wire to the
test muxes, which the tree stage did not take off, as it takes off
buffers. In shift the AXI inputs are timed from the mean clock arrival of
all domains, so the late core tree left them short of hold, and hold
repair padded the READY paths that func120 needs for setup. A copy of G2
with the routing gate lowered reached +9.9 ps after the ECO stage, which
showed the layout routable but did not remove the cause. Fix: the tree
stage also takes inverter pairs off the scan_clk wire.

G3: inverter pairs off the scan_clk wire
----------------------------------------

One pair was taken off, and the core tree in shift came back to its
functional latency. Global routes held +12.4 ps, and the flow's final
timing was +18.9 ps setup and +4.1 ps hold. Sign-off (``--out``
build/signoff/g3_1050) passed 30 checks and failed only ``record``, which
needs a run with ``--record``:

.. code-block:: text

   PASS  frozen   ports 0, pins 0, pin_order 0, outline 0 changes
   PASS  slack    setup/func120/SS 0.020222 ns, axi_wready to u_axi.buffer_count[2]/D
                  hold/func120/FF 0.001414 ns, u_window.u_bank0.addr_q[7] to the macro
   PASS  goals    power_mw 39.154 (at most 41.9)
   SIGNOFF FAIL whewellite_rtc_1050 (not signed off): 30 passed; failed: record

The annotated switch runs gave a shortest 120 Hz phase of 1.6823 ns at SS
and 1.6839 ns at FF, against release 1.3's 1.6834 and 1.6838 ns. FF holds,
and SS is 1.1 ps shorter. The frames, the FIFOs and the ring all passed at
both corners. The SS run reports seven hold violations at the core's copy
of the pixel set (``u_frame.frame_*``), the registers that ECO 3's FF run
reports during a joint ring and pixel reset (listed with the annotated
runs).

The cause of the SS shortfall is the enable of the 120 Hz gate. ECO 1
drove it from a NAND2x2 (LVT) cell of its own, while the speed grade's
synthesis maps it to a NAND2x1 (RVT), whose slew at the gate is 69.8 ps
rising against ECO 1's 27.6 ps. The SDF gives each cell output the worst
slew over all its inputs, the enable included, so the gate's output edges
are slowed unevenly. The timer, which takes each arc's own slew, reads the
path's distortion at +0.2, -0.0 and -0.4 ps at SS, TT and FF.

G4 and G5: the enable driver sized as ECO 1's
---------------------------------------------

In a copy of G3, the tree stage gave that driver ECO 1's NAND2x2 (LVT,
G4) and, in a second copy, a NAND2x2 of its own flavour (RVT, G5). Both
routed with positive slack (+24.2 and +14.7 ps in the flow). The annotated
SS runs gave 1.6833 and 1.6830 ns, still short of 1.6834 ns, and both lost
frames at SS, G4 with the sign-off's parasitics and G5 with the flow's:

.. code-block:: text

   G4  FAIL switch_phases: shortest high 1.6833 ns, low 0.1427 ns over 38 irregular periods
       FAIL frames_match: 2543 of 2560 pairs out, 1276 of 5120 pixels as the reference model
       PASS timing_checks: no violation
   G5  FAIL frames_match: 2560 of 2560 pairs out, 2905 of 5120 pixels as the reference model
       FAIL timing_checks: 5 violations

G4's FF run, with the flow's parasitics, passed every item at 1.6840 ns. The cause of the lost
frames at SS was not found: G4 reports no timing violation, and its 0.14 ns
low pulse comes at a switch, where the glitch-free mux must not give one.
Neither change was kept, so the release stays on G3, and the SS phase
stands in ``signoff/pending`` after these three attempts, with G3's
1.6823 ns as the best clean figure.

4 Pixel clock path
==================

The path from each pixel clock port to the glitch-free mux output is built
from ECO 1's cells, which release 1.3's RTL instantiates with ECO 1's
masters: the balanced test muxes (INVx1, NAND2xp5 pass and test gates,
NAND2x2 select) and the mux's NAND2x1 gates and NAND2xp67 combine. The
release's tree stage places them together in the clock cluster between the
macro groups, as it placed release 1.0's muxes, and the tree starts behind
them. The tree builder sizes the two pass gates up to NAND2x2. The grade's
settings (``clock_path_cells``) give them back their NAND2xp5 after the
tree and its balance, and keep them and the gates from every later repair.
ECO 1 had placed its cells at the sites of release 1.0's mux cells, and the
enable of the 120 Hz gate had a cell of ECO 1's own (section 3, G3).

5 Results
=========

The table below sets release 1.3 (ECO 3, run S13, at 1 GHz) beside the
speed grade (run G3 at 952 ps). Sign-off figures are at SS for setup and FF
for hold, over every mode.

.. table:: Release 1.3 and the speed grade

   ===================================  ===============  ===============
   Figure                               ECO 3, S13       Speed grade, G3
   ===================================  ===============  ===============
   core_clk period                      1.000 ns         0.952 ns
   Setup, SS                            +25.9 ps         +20.2 ps
   Hold, FF                             +2.4 ps          +1.4 ps
   Worst setup path                     axi_arready      axi_wready
   core_clk skew / insertion            35.2 / 314.8 ps  38.1 / 326.9 ps
   Pixel skew / insertion, func120      10.6 / 331.0 ps  13.5 / 376.4 ps
   Pixel skew / insertion, func90       10.6 / 322.8 ps  13.5 / 369.1 ps
   ring_clk skew                        8.8 ps           7.0 ps
   SLVT share at placement              3.8%             4.5%
   SLVT cells, final netlist            1,198 of 51,279  2,865 of 51,980
   Utilization at placement             53.9%            53.9%
   Static drop, VDD                     0.90%            0.90%
   Workload power, TT                   38.86 mW         39.15 mW
   Leakage at SS (timer)                1.656 mW         1.738 mW
   Mux output phase, annotated SS / FF  1.6834 / 1.6838  1.6823 / 1.6839
   ===================================  ===============  ===============

The per-group table of G3 (``make GRADE=1050 path-groups``) gives, at SS in
func120 and func90 alike, AXI inputs +18.9 ps, AXI outputs +84.6 ps, core
registers +34.0 ps, the encoder's loop +139.0 ps, Gray pointers +545.3 ps,
window reads +634.2 ps, table words +649.3 ps and SRAM inputs +577.8 ps, and
at FF the worst hold +2.0 ps at an SRAM input. The power goal of 41.9 mW
holds with 2.7 mW to spare: the core's clock runs 5% faster, and repair
added 700 cells.

The other tests ran on G3's final netlist (``make GRADE=1050`` with each
target). The zero-delay switch simulation passed its 10 items on the RTL
and on the netlist, the four-state reset simulation its 9 items and the
scan shift its 18, through all 16 chains, each with its broken case
rejected. The reset reach script found 10 held registers and 0 kept groups.
The mux enable timing gives the 120 Hz gate a hold of 131.7 ps at FF and
264.0 ps at SS (setup 1414.4 and 1251.3 ps). The hand-off views passed
their checks, and the checks rejected their broken inputs. The bench's
twelve runs, the gate-level runs on both netlists (24 of 24), coverage
(98.7% of lines, 98.1% of branches), mutants (90% of all, 100% of control)
and equivalence passed in G3's sign-off.

.. table:: Hold margin at FF and SLVT share by run

   ====  =====================  ==========  ==========  ===============  ==================
   Run   Stage reached          Setup (ps)  Hold (ps)   SLVT, placement  SLVT, final
   ====  =====================  ==========  ==========  ===============  ==================
   G0    sign-off (FAIL)        +30.4       +2.2        4.0% of 48,248   not recorded
   G1    global route           -154.1 (1)  not timed   4.5% of 49,020   -
   G2    global route           -108.9 (1)  not timed   4.5% of 49,020   -
   G3    sign-off (30 passed)   +20.2       +1.4        4.5% of 49,020   2,865 of 51,980
   G4    routed, annotated SS   +24.2 (2)   +4.1 (2)    4.5% of 49,020   not recorded
   G5    routed, annotated SS   +14.7 (2)   +4.1 (2)    4.5% of 49,020   not recorded
   ====  =====================  ==========  ==========  ===============  ==================

(1) On global routes at the entry of detailed routing, which the flow
refuses below -20 ps.

(2) The flow's own timer after the ECO stage.

Run S14, a clean ``make signoff --record`` at commit 2e1b82d, rebuilt the
speed grade byte for byte as G3 and gave SIGNOFF PASS with 30 checks and
the same figures. Release 1.0's layout and the ECOs came out equal to S13's.

6 Not checked
=============

- The lost frames of G4 and G5 at SS were not traced to a cause, and the
  G3 layout that stands was not probed beyond the annotated runs at SS and
  FF for the same kind of weakness.
- func90 was timed by sign-off and by the path group report, but the flow
  repairs func120 only, as in every release.
- The hand-off views of the speed grade were checked against the routed
  block as release 1.3's were. No top was timed with them.
- The plan's alternatives (useful skew, a fence at the AXI edge, an RTL
  change) were weighed, not built.
