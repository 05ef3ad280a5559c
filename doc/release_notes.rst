.. ---------------------------------------------------------------------------
.. release_notes.rst  Whewellite-RTC releases and their configurations
.. ---------------------------------------------------------------------------

============================
Whewellite-RTC Release Notes
============================

1 Block and configurations
==========================

``whewellite_rtc`` is one flat level in ASAP7 with nine SRAMs. It closes a
120 Hz and a 90 Hz refresh mode on one layout at a core clock of 1.0 GHz,
and a speed grade runs the same function at 1.05 GHz. Release 1.0's layout
is built from the frozen RTL. Every later layout is an ECO on a routed
database, the speed grade with its own ECOs, or a derivative laid out
afresh. Each layout has its own sign-off configuration. From release 1.8
``make signoff`` rebuilds release 1.0 and the three derivatives from a clean
checkout and signs off the derivatives, which releases 1.8 and 1.9 hand
off.

Figures on paths through the SRAMs rest on their typical-only timing views.
Power and static drop rest on the SRAM power of the specification, the
macros' Liberty power and a workload simulated without cell delays, so they
are estimates. The speed grade is judged against its own period,
uncertainty and bounds. The latest sign-off figures of every configuration
are in the sign-off figures table, and every run is listed with its record
in the runs table.

1.1 Outline
-----------

The RTL was frozen at release 1.0, and from then on an RTL change needs a
reason from a report, a review or a failing test. The outline was fixed at
the freeze from 54% utilization of cells, taps and macros at placement, as
a 1.5:1 rectangle with the long side north. Its sizes are given below.

.. table:: Outline of release 1.0

   ======  ===========  ===========  ===========
   Area    Width (um)   Height (um)  Area (um2)
   ======  ===========  ===========  ===========
   Die     231.12       155.52       35,944
   Core    226.80       151.20       34,292
   ======  ===========  ===========  ===========

Every ECO and the speed grade keep this outline. The compact derivative of
release 1.7 has an outline of its own.

1.2 Configurations
------------------

The configurations are listed below with the release that added each, the
make target that builds it, the layout or RTL that it starts from and what
it changes. The sign-off configuration of each is named after the build
(``signoff/whewellite_rtc_eco6.toml``, ``signoff/whewellite_rtc_1050.toml``
and so on).

.. table:: Configurations

   ==============  =======  ==========================  ==================  ==============================================
   Configuration   Release  Build                       Base                Change
   ==============  =======  ==========================  ==================  ==============================================
   release         1.0      ``make final handoff``      frozen RTL          synthesis, placement and routing on the
                                                                            outline of section 1.1
   eco1            1.1      ``make eco1``               release 1.0 layout  both pixel clock paths up to the glitch-free
                                                                            mux output rebuilt from NAND2 pairs
   eco2            1.2      ``make eco2``               ECO 1 layout        held reset synchronizers, no set sent after
                                                                            a ring reset
   eco3            1.3      ``make eco3``               ECO 2 layout        macro clocks gated by their access enables
   eco4            1.5      ``make eco4``               ECO 3 layout        pixel mux hand-over through select and busy
                                                                            registers
   eco5            1.6      ``make eco5``               ECO 4 layout        669 spare cells in 41 clusters, the last
                                                                            base-layer change
   eco6            1.6      ``make eco6``               ECO 5 layout        ARVALID, AWVALID and WVALID gated by
                                                                            rst_core_n, in metal and vias alone
   grade1050       1.4      ``make grade1050``          ECO 3 RTL           synthesized and laid out afresh at 952 ps,
                                                                            with the pins and outline of ECO 3
   grade1050_eco4  1.5      ``make grade1050_eco4``     grade1050 layout    ECO 4 on the speed grade
   grade1050_eco5  1.6      ``make grade1050_eco5``     grade1050_eco4      ECO 5 on the speed grade, and the SLVT
                                                        layout              flavour for the mux enable gate
   grade1050_eco6  1.6      ``make grade1050_eco6``     grade1050_eco5      ECO 6 on the speed grade
                                                        layout
   compact         1.7      ``make compact``            hand-off RTL        laid out afresh at 1.0 GHz on at most
                                                                            28,755 um2 of die (80% of release 1.0),
                                                                            with its own settings and spare plan
   full            1.8      ``make full``               hand-off RTL        laid out afresh at 1.0 GHz on release 1.0's
                                                                            outline, with its pins
   full1050        1.8      ``make full1050``           hand-off RTL        laid out afresh at 952 ps on release 1.0's
                                                                            outline, with its pins
   ==============  =======  ==========================  ==================  ==============================================

The hand-off RTL is release 1.0's RTL with the patches of ECO 1 to ECO 6
and the port fixes of release 1.8 applied in order. The compact held ECO 6's
RTL in release 1.7.

1.3 Hand-off by release
-----------------------

Each release hands off the configurations below. The views are the abstract
and the Liberty views of func120 and func90 at SS, TT and FF, and the other
hand-off views are built under each layout's build folder.

.. table:: Hand-off configurations

   =======  =======  =================  ============  =====================================
   Release  1.0 GHz  1.05 GHz           Sign-off run  Views
   =======  =======  =================  ============  =====================================
   1.1      ECO 1    none               S8 and S9     ``views/eco1``
   1.2      ECO 2    none               S10 and S11   ``views/eco2``
   1.3      ECO 3    none               S13           ``views/eco3``
   1.4      ECO 3    speed grade        S14           ``views/eco3``, ``views/grade1050``
   1.5      ECO 4    speed grade ECO 4  S16           ``views/eco4``, ``views/grade1050_eco4``
   1.6      ECO 6    speed grade ECO 6  S17           ``views/eco6``, ``views/grade1050_eco6``
   1.7      ECO 6,   speed grade ECO 6  S17 and S19   ``views/eco6``, ``views/grade1050_eco6``,
            compact                                   ``views/compact``
   1.8      full,    full1050           S20           ``views/full``, ``views/full1050``,
            compact                                   ``views/compact``
   1.9      full,    full1050           S22           ``views/full``, ``views/full1050``,
            compact                                   ``views/compact``
   =======  =======  =================  ============  =====================================

2 Release 1.1
=============

2.1 Cause
---------

No phase of the glitch-free mux output may be shorter than half the
297 MHz period (1.684 ns). In release 1.0's layout the clock cells from the
pix_120 pin to the mux output (AO22 test select, clock gate and OR2 combine)
delay the falling edge more than the rising one. The timer put this
distortion at +14.5 ps at SS (``make clock-duty``, run S8), and the
annotated switch run of the final netlist gave a shortest phase of
1.6711 ns at SS and 1.6795 ns at FF (run S8). The steady clock is as short
as the switching one.

2.2 ECO 1
---------

Three attempts were made. The best single swap on the release path left
+11.8 ps at SS (run S6). NAND2x1 LVT in every stage gave +6.7, +5.8 and
+4.1 ps at SS, TT and FF (run E2), because the two cells of a pair do not
see the same input slew and load. The third attempt builds both pixel clock
paths up to the mux output from NAND2 stages in pairs, so that each edge
passes one cell of a pair rising and the other falling, and takes each
stage's drive and flavour from the timer's rise and fall arrivals at SS, TT
and FF together. ECO 1 is that attempt.

The RTL change is ``eco/pixel_clock_mux.patch``, and the stage
``flow/eco_pixel_clock.tcl`` applies it to release 1.0's final database.
The pixel tree below the mux output is not rebuilt. The sign-off
configuration holds ports, pins, pin order, outline, placement and clock
tree to release 1.0's layout. By the frozen check of run S8 the stage adds
7 cells, removes 4, resizes 3 and moves none, and routes 22 nets again (19
whose pins changed, the removed tie cell's net and two neighbours whose
tracks the router took).

Run E2 failed the frozen check, because the two test selects that keep
their names were legalized off their old places. The stage now sets each
such cell in its predecessor's place and locks it. Run S7 missed the goal
on nets routed again (21 against 20), and the goal now counts nets by
cause. ECO 1's sign-off in run S8 failed its rebuilt check on a view
committed before the stage's last change, and run S9 passed that check with
the views renewed.

Two settings of the annotated switch runs were changed during the ECO and
hold for every layout since. The runs resolve 0.1 ps, and the SDF is written
with scan_mode and scan_en held at 0, because the slow edge of the static
scan_mode net had set the output slew of the test select's cells.

2.3 Results
-----------

The table below sets ECO 1 beside release 1.0's layout, both built in run
S8 (commit 967945f). ECO 1's verdict is that of run S9 (commit e856e8d).

.. table:: Release 1.0 and ECO 1 (runs S8 and S9)

   ==================================  ======================  ======================
   Figure                              Release 1.0             ECO 1
   ==================================  ======================  ======================
   Verdict                             OPEN (S8)               OPEN (S9)
   Setup slack, SS                     +26.3 ps                +26.3 ps
   Hold slack, FF                      +1.4 ps                 +1.4 ps
   Mux output distortion by timing,    +14.5 / +8.6 / +3.0     +0.0 / -0.2 / +0.0
   pix_120, SS / TT / FF (ps)
   Mux phase, annotated, SS / FF       1.6711 / 1.6795 ns      1.6834 / 1.6838 ns
   core_clk skew / insertion, SS       35.1 / 314.7 ps         35.1 / 314.8 ps
   Pixel skew / insertion, func120     12.0 / 333.4 ps         12.0 / 330.9 ps
   Pixel skew / insertion, func90      12.0 / 331.0 ps         12.0 / 322.7 ps
   ring_clk skew, SS                   8.8 ps                  8.8 ps
   Static drop per rail, TT            1.68% (11.8 mV)         1.68% (11.8 mV)
   Workload power, TT                  58.1 mW                 58.1 mW
   Cells                               48,658 at placement,    51,245 final
                                       51,242 final
   Utilization, aspect                 53.9%, 1.500            unchanged
   Coverage and mutants                not measured            not measured
   ==================================  ======================  ======================

2.4 Hand-off and open items
---------------------------

Release 1.1 hands off ECO 1's layout. Both configurations end SIGNOFF OPEN
for the items below.

- The annotated switch runs are 0.6 ps short at SS and 0.2 ps at FF after
  three attempts.
- A bench check added in this release, of a ring reset alone, fails on the
  RTL. The RTL sends the register file's defaults to the core and pixel
  domains, where the specification keeps the committed set until the next
  COMMIT. The sign-off command measures coverage and mutants only when every
  run passes, so neither was measured. Run S6, before that check, gave
  98.7% / 97.3% coverage and 90% / 100% mutants.
- The pix_90 path keeps the pix_120 path's cells and was not tuned on its
  own. It reads 2 ps of distortion at SS, against 90 Hz phases of 2.24 ns.
- The NAND2 gates have no latch, so each enable must change only while its
  clock is low. No timing check covered this in the sign-off modes until
  release 1.2 (section 3.3).

3 Release 1.2
=============

3.1 Cause
---------

After a ring reset alone, release 1.1's RTL sent the register file's
defaults to the core and pixel domains. The next frame then ran with
OUT_DELAY 64 and ENABLE 0 in place of the committed 48 and 1 (387 errors),
and in 90 Hz video the refresh select returned to 120 Hz in the next blank
(review table, CR-3).

A second fault was found by ``make reset-reach``, written for this ECO.
Each reset synchronizer clears asynchronously while the logic behind it
resets synchronously, so a reset that falls just before a clock edge
reaches state in mid-cycle. On ECO 1's final netlist the script found 68
kept register groups reached (review table, CR-5). They include the table
macros' inputs, the AXI master's open transfers across a pixel reset, the
clock gate of the pixel set, the ring's pending COMMIT and STATUS.

3.2 ECO 2
---------

The change was reviewed before its patch (review table, section 5). A first
plan gave each unit a registered copy of its reset. It was dropped because
STATUS then lost an AXI write error flagged just after a pixel reset (RR-1),
and because it would have touched about 660 cells. In ECO 2 each
synchronizer bit gains a register that holds its output until the next edge
of its clock, so the logic takes a reset's fall only at an edge and the
release of the reset is not delayed. The ring node sends no set after a
ring reset, and after a core or pixel reset alone only a set that was still
open. The minimum reset length was raised from 40 to 60 ns (RR-2).

The RTL change is ``eco/ring_reset.patch``, applied after ECO 1's patch.
The stage ``flow/eco_ring_reset.tcl`` runs on ECO 1's final database and
takes its cells from the patched RTL's synthesized netlist by query. It
adds 47 cells (10 held registers, 10 inverters, 10 AND gates and 17 cells
of the commit send logic), removes 2, resizes and moves none, and routes 75
nets again (run E4). No register joins a scan chain.

Run E3 missed the goal on nets routed again (75 against 73, as the plan had
left out the two removed nets), and its copied logic took the reset ports
and scan_mode ahead of their input buffers. The stage now takes each port
after its buffer. In run S10 ECO 2's configuration failed on mutants (24 of
30 caught, 80% against 85%). The bench then gained a STATUS check after a
frame abandoned by a core reset, a COMMIT copied just before a core reset
at four phases, and the pixel tree on scan_clk in scan_mode, and run S11
caught 27 of 30.

3.3 Results
-----------

The table below sets ECO 2 beside ECO 1, both from run S10 (commit
c812502), with ECO 2's coverage, mutants and verdict from run S11 (commit
741e37d).

.. table:: ECO 1 and ECO 2 (runs S10 and S11)

   ==================================  ======================  ======================
   Figure                              ECO 1                   ECO 2
   ==================================  ======================  ======================
   Verdict                             OPEN (S10)              FAIL (S10), PASS (S11)
   Bench                               resets run fails        12 of 12 runs pass
                                       (7605 errors)
   Gate-level runs                     resets fails            24 of 24 pass
   Line / branch coverage              not measured            98.7% / 98.1% (S11)
   Mutants, all / control              not measured            90% / 100% (S11)
   Setup slack, SS                     +26.3 ps                +26.3 ps
   Hold slack, FF                      +1.4 ps                 +1.4 ps
   core_clk skew / insertion, SS       35.1 / 314.8 ps         35.1 / 314.8 ps
   Pixel skew / insertion, func120     12.0 / 330.9 ps         12.1 / 331.0 ps
   Pixel skew / insertion, func90      12.0 / 322.7 ps         12.1 / 322.8 ps
   Kept groups reached by a reset      68                      0
   Mux phase, annotated, SS / FF       1.6834 / 1.6838 ns      1.6834 / 1.6838 ns
   Static drop per rail, TT            1.68%                   1.68%
   Workload power, TT                  58.1 mW                 58.1 mW
   Cells, final                        51,245                  51,290
   ==================================  ======================  ======================

``make mux-enable-timing`` was added in this release. It times the gate
enables of the pixel mux with their registers free and both pixel clocks
through the mux, and fails on a netlist with the 120 Hz enable open and on
one with its register on the rising edge. The checks on ECO 2's layout are
given below (run S11). ECO 1 reads the same to 0.2 ps.

.. table:: Gate enable checks of ECO 2, ps (run S11)

   ==============  ========  =======  ========  =======
   Gate            Setup SS  Hold SS  Setup FF  Hold FF
   ==============  ========  =======  ========  =======
   u_gate0 (120)   1224.5    287.1    1399.3    143.8
   u_gate1 (90)    1739.7    307.5    1923.8    152.0
   ==============  ========  =======  ========  =======

3.4 Hand-off and open items
---------------------------

Release 1.2 hands off ECO 2's layout, which gave SIGNOFF PASS in run S11.
The items below stayed open.

- The annotated switch runs are 0.6 ps short at SS and 0.2 ps at FF.
- Release 1.0's and ECO 1's configurations keep their RTL, fail the bench's
  resets run and end SIGNOFF OPEN on those rows of ``signoff/pending``.
- The held register samples a chain that clears asynchronously and can go
  metastable. It has the rest of a clock cycle to resolve, as a
  synchronizer's second stage has. This was reasoned, not simulated (RR-4).
- In the first cycle after a reset falls, a ring byte is still taken and AXI
  VALID can rise. The specification puts the reset's start at the second
  edge (RR-3).
- Three mutants survive (run S11). By reading the RTL and in runs, each
  leaves every output unchanged.
- The FF annotated runs report setup or hold violations at the core's copy
  of the pixel set during a joint ring and pixel reset, explained by reading
  the RTL only.

4 Release 1.3
=============

4.1 Cause
---------

ECO 2's workload power was 58.1 mW at TT against a target of 55.2 mW, and
46.2 mW of it was the nine SRAM macros (run S13). The specification's fixed
figure gives 19.1 mW of that, and the macros' Liberty models 27.1 mW. The
models charge the clock energy on every edge whatever the enable, while the
enables are high in 2 to 82% of the cycles.

4.2 ECO 3
---------

ECO 3 gates each macro clock, and each port clock of the two FIFO macros,
by the registered access enable that the macro samples, so the macros see
the same accesses. The change was reviewed before its patch (review table,
section 6) and is ``eco/macro_clock_gate.patch``, applied after ECO 2's
patches. The other measures weighed from the power breakdown (threshold
swaps, downsizing, hold and slew buffers) touch logic that takes 2.2 mW in
all and were not taken.

The stage ``flow/eco_power.tcl`` runs on ECO 2's final database. Each gate
replaces the two buffers of the tree branch that clocks its macro pin
alone, at the leaf buffer's site, and the timer picks its master to move
the macro's clock arrival least while every macro pin keeps its slack. The
stage adds 11 cells, removes 22, resizes and moves none, and routes 45 nets
again against a goal of 47 (run S13). Run E5 left hold at the macro inputs
3.4 ps short by the flow's timer and was not signed off. E6 stopped on the
frozen check at the macros' clock pins, and E7 routed 50 nets again against
the goal of 47.

4.3 Results
-----------

The table below sets ECO 3 beside ECO 2, both from run S13 (commit
fc29f6c).

.. table:: ECO 2 and ECO 3 (run S13)

   ==================================  ======================  ======================
   Figure                              ECO 2                   ECO 3
   ==================================  ======================  ======================
   Verdict                             PASS                    PASS
   Workload power, TT                  58.11 mW                38.86 mW
   Internal / switching / leakage      33.92 / 3.87 /          14.77 / 3.78 /
                                       1.22 mW                 1.22 mW
   Macro / sequential / clock /        46.15 / 6.36 /          27.09 / 6.36 /
   combinational                       3.55 / 2.05 mW          3.37 / 2.05 mW
   Setup slack, SS                     +26.3 ps                +25.9 ps
   Hold slack, FF                      +1.4 ps                 +2.4 ps
   Static drop, worst rail             1.68% (11.8 mV)         0.90% (6.3 mV)
   core_clk skew / insertion           35.1 / 314.8 ps         35.2 / 314.8 ps
   Pixel skew / insertion, func120     12.1 / 331.0 ps         10.6 / 331.0 ps
   Pixel skew / insertion, func90      12.1 / 322.8 ps         10.6 / 322.8 ps
   ring_clk skew                       8.8 ps                  8.8 ps
   SLVT cells                          1,198 of 51,290         1,198 of 51,279
   Coverage, lines / branches          98.7% / 98.1%           98.7% / 98.1%
   Mutants, all / control              90% / 100%              90% / 100%
   Mux phase, annotated, SS / FF       1.6834 / 1.6838 ns      1.6834 / 1.6838 ns
   Leakage at SS by the timer          1.6566 mW               1.6563 mW
   ==================================  ======================  ======================

The power falls by 19.25 mW, 33% of ECO 2's. The macros' power table falls
from 27.05 to 7.99 mW, with the window banks from 2.82 to 0.18 mW each, the
tables from 2.84 to 1.46 mW each and the FIFO macros from 3.63 to 1.44 mW
each. The hold margin grows from 1.4 to 2.4 ps at the same endpoint
(u_window.u_bank1's data input), and the worst setup path, ARREADY to the
AR slice, loses 0.4 ps.

Three reports were added in this release. ``make power-breakdown`` gives
the sign-off power by cell class, unit and flavour with each class's slack,
``make cell-slack`` the slack of every cell, and ``make leakage`` the
leakage of the final netlist at SS by the timer.

4.4 Hand-off and open items
---------------------------

Release 1.3 hands off ECO 3's layout. In run S13 ECO 2 and ECO 3 gave
SIGNOFF PASS with 30 checks each, and release 1.0 and ECO 1 ended OPEN on
their resets rows only. The items below stayed open.

- The annotated switch runs are 0.6 ps short at SS and 0.2 ps at FF.
- Release 1.0's and ECO 1's resets rows.
- The saving is that of the macro models. A real macro's clock energy in a
  cycle without access is lower than its model's, so the saving in silicon
  is smaller, and no macro datasheet was available to size it.

5 Release 1.4
=============

5.1 Cause
---------

The speed grade runs core_clk at 952 ps. The AXI ports keep their 650 ps
budgets, because the interconnect's port registers do not move, so 302 ps
remain inside the block. Timed at 952 ps, ECO 3's layout missed only on the
AXI inputs, at 188 endpoints and by -19.6 ps at SS (run M1).

5.2 The speed grade
-------------------

The speed grade is ECO 3's RTL synthesized again at 952 ps and laid out by
the release's stage scripts, with no RTL change. Its constraints
(``constraints/grade1050``) set the period. Its settings
(``flow/grade1050.tcl``) take every pin from the released floorplan, give
the pass gates of the pixel clock path ECO 1's masters back after the tree,
and keep the AXI port buffers out of hold repair. The tree stage now also
takes inverter pairs off the scan_clk wire, which had left the core tree
200 ps late in shift. The sign-off configuration includes the grade's
locked limits and holds ports, pins, pin order and outline to ECO 3's final
layout.

Runs G0 to G5 led there. G0 failed the frozen check on 551 pins that the
pin placer had moved, and the reset bound of 1 ns against the grade's
0.952 ns. The flow refused detailed routing on global routes at -154.1 ps
(G1) and -108.9 ps (G2). G3 passed every check but the record row. G4 and
G5 were trial copies of G3 with the driver of the 120 Hz gate's enable
resized (NAND2x2 LVT and RVT), and both lost frames in their SS switch runs.

5.3 Results
-----------

The table below sets the speed grade (run G3) beside ECO 3 (run S13). Run
S14 (commit 2e1b82d) rebuilt the speed grade byte for byte as G3 and gave
the same figures.

.. table:: ECO 3 and the speed grade (runs S13 and G3)

   ===================================  ===============  ===============
   Figure                               ECO 3            Speed grade
   ===================================  ===============  ===============
   core_clk period                      1.000 ns         0.952 ns
   Setup, SS                            +25.9 ps         +20.2 ps
   Hold, FF                             +2.4 ps          +1.4 ps
   Worst setup path                     axi_arready      axi_wready
   core_clk skew / insertion            35.2 / 314.8 ps  38.1 / 326.9 ps
   Pixel skew / insertion, func120      10.6 / 331.0 ps  13.5 / 376.4 ps
   Pixel skew / insertion, func90       10.6 / 322.8 ps  13.5 / 369.1 ps
   ring_clk skew                        8.8 ps           7.0 ps
   SLVT share at placement              3.8%             4.5% of 49,020
   SLVT cells, final netlist            1,198 of 51,279  2,865 of 51,980
   Utilization at placement, aspect     53.9%, 1.500     53.9%, 1.500
   Static drop, VDD                     0.90%            0.90%
   Workload power, TT                   38.86 mW         39.15 mW
   Leakage at SS (timer)                1.656 mW         1.738 mW
   Mux phase, annotated, SS / FF        1.6834 / 1.6838  1.6823 / 1.6839
   ===================================  ===============  ===============

The power goal of 41.9 mW holds with 2.7 mW to spare. By path group at SS
(``make GRADE=1050 path-groups``, run G3) the AXI inputs keep +18.9 ps, the
AXI outputs +84.6 ps, the core registers +34.0 ps, the encoder's loop
+139.0 ps, the Gray pointers +545.3 ps, the window reads +634.2 ps, the
table words +649.3 ps and the SRAM inputs +577.8 ps. The worst hold at FF is
+2.0 ps at an SRAM input. Coverage (98.7% of lines, 98.1% of branches),
mutants (90% of all, 100% of control), the bench's twelve runs and the
gate-level runs (24 of 24) passed in G3's sign-off.

5.4 Hand-off and open items
---------------------------

Release 1.4 hands off ECO 3's layout as the 1.0 GHz grade and the speed
grade as the 1.05 GHz grade. Run S14 signed off five configurations three
at a time. ECO 1's run was killed for memory after 181 s and run again
alone on the same build, and sign-off went back to two configurations at a
time after it. ECO 2, ECO 3 and the speed grade gave SIGNOFF PASS, and
release 1.0 and ECO 1 ended OPEN on their resets rows. The items below
stayed open.

- The annotated switch runs are 0.6 ps short at SS and 0.2 ps at FF in ECO
  3, and 1.7 ps at SS and 0.1 ps at FF in the speed grade. The grade's SS
  phase is 1.1 ps shorter than release 1.3's, because its synthesized enable
  driver has a 70 ps slew that the SDF gives the gate's output on both
  edges. ECO 1's NAND2x2 (LVT) driver brought it to 1.6833 ns in G4, still
  short, so the grade keeps its driver.
- The lost frames of G4 and G5 at SS were not traced in this release.
- Release 1.0's and ECO 1's resets rows.
- func90 is timed by sign-off and by the path group report, but the flow
  repairs func120 only.

6 Release 1.5
=============

6.1 Cause
---------

Release 1.4 left three effects of the annotated switch runs unexplained.
Each was traced edge by edge and put in its class by a run that changes one
thing (run record Lost frames, mux runt and the pixel set at a reset).

- The lost frames of G4 and G5 were the bench's. Its AXI memory sampled the
  ports on the falling edge of the unbalanced core_clk, and at 952 ps an AXI
  request was high only between two such edges. The annotated runs now
  clock the memory 350 ps later, as the interconnect is clocked at the
  block's mean clock arrival, and the trial layouts then matched the model
  (run W3).
- The runt phase was the design's. The mux coupled each first enable stage
  to the other input's second stage only, so a joint ring and pixel reset
  that turned the select back while the 90 Hz enable was in its first stage
  let both enables rise. The runt is 0.3250 ns on the RTL of every released
  mux (run W4), and 0.327 ns (ECO 3, FF) and 0.330 ns (speed grade, SS) with
  delays (run S15). A new case of the switch runs
  (``ring_pixel_reset_in_sync``) places the reset there.
- The core's copy of the pixel set, taken every cycle while a pixel reset
  acts in the core, reaches no port. With every such copy replaced by
  unknown or random values the ports stay clean (``make
  switch-sim-inject``, run W6), and the crossing reason of every
  configuration now says so.

6.2 ECO 4
---------

In ECO 4 each mux input samples the select in one register and tells the
other input through one busy register that its enable is set or on its way.
Each second stage holds off while the other input is busy, and the busy
crossings are held to 500 ps. The change was reviewed in three rounds before
its patch (review table, section 7) and is ``eco/mux_handover.patch``,
applied after ECO 3's patches. A joint reset that turns a switch back now
lets the new input finish one or two whole periods before 120 Hz returns,
every phase whole.

The stage ``flow/eco_mux_handover.tcl`` adds the four registers and copies
the next states of the mux registers from the patched RTL's synthesis onto
the routed database. It adds 16 cells, removes 5, moves none and routes 33
nets again on ECO 3's layout, and adds 18, removes 5, moves none and routes
35 on the speed grade's. The new cells are placed in the nearest rows that
carry no standing wire on M1 or M2. With the new cells beside the enable
registers the router moved standing wires to reach them, and run S15 (commit
f77a192) missed the goal on nets routed again (35 against 33, and 36
against 35 in the speed grade). With
every standing wire held, detailed routing ended with 4 M2 violations after
22 rounds (run E10).

6.3 Results
-----------

The table below sets each ECO 4 beside its base, from run S16 (commit
ad6a2b3). The mux phase is the shortest of the whole annotated run.

.. table:: ECO 4 against its base (run S16)

   ======================================  ==============  ==============  ==============  ==============
   Figure                                  ECO 3           ECO 4           Speed grade     Grade ECO 4
   ======================================  ==============  ==============  ==============  ==============
   Case in the synchronizer, shortest      0.3250          1.6840          0.3250          1.6840
   low phase, RTL (ns)
   Same, annotated SS / FF (ns)            0.3279 /        1.6843 /        0.3296 /        1.6855 /
                                           0.3268          1.6844          0.3270          1.6840
   Shortest mux phase, annotated SS / FF   1.6834 /        1.6837 /        1.6823 /        1.6825 /
   (ns)                                    1.6838          1.6836          1.6839          1.6840
   Timing-check violations, SS / FF        0 / 8           0 / 0           7 / 0           0 / 0
   Pixels as the model, SS and FF          5120 of 5120    5120 of 5120    5120 of 5120    5120 of 5120
   Setup slack, SS (ps)                    +25.9           +26.8           +20.2           +20.3
   Hold slack, FF (ps)                     +2.4            +2.4            +1.4            +1.4
   Workload power, TT (mW)                 38.86           38.86           39.15           39.16
   Busy crossing, least slack, SS (ps)     no busy path    328.2           no busy path    334.1
   Gate enable hold at FF, 120 / 90 Hz     143.7 / 151.9   140.4 / 152.4   131.7 / 134.2   129.7 / 133.3
   gate (ps)
   ======================================  ==============  ==============  ==============  ==============

The busy crossings are checked by ``make mux-handover-timing``, which runs in
``make signoff`` from this release on. Release 1.0's layout gives the case
in the synchronizer a runt of 0.3250 ns on the RTL and 0.3143 ns at SS
(run S16). The full targets of both ECO 4 layouts are given in section 7.5.

6.4 Hand-off and open items
---------------------------

Release 1.5 hands off ECO 4's layout as the 1.0 GHz grade and the speed
grade's ECO 4 as the 1.05 GHz grade. Run S16 was a clean ``make signoff``
with ``--record`` from a fresh clone, two configurations at a time. ECO 2,
ECO 3, ECO 4, the speed grade and its ECO 4 gave SIGNOFF PASS, and release
1.0 and ECO 1 ended OPEN on their resets rows. In the fresh clone the lock
check found no lock to compare with, and ``signoff run --only lock`` on the
same commit passed for all seven configurations. The items below stayed
open.

- The annotated switch runs are 0.3 ps short at SS and 0.4 ps at FF in ECO
  4, and 1.5 ps at SS in the speed grade's ECO 4, by the clock cells'
  duty-cycle distortion, which ECO 4 does not touch.
- Release 1.0's and ECO 1's resets rows.
- The switch item ``resets_direct``, which asks for no whole period of the
  new input after a joint reset, fails on both ECO 4 layouts.
- Release 1.0's layout, ECO 1 to ECO 3 and the speed grade keep the mux
  whose two enables a joint reset in a switch can set together. They stay as
  they are so that make rebuilds them, and their switch runs fail that case.
- No metastability failure rate was computed for the new crossings (review
  table, MX-9).

7 Release 1.6
=============

7.1 Spare cells (ECO 5)
-----------------------

ECO 5 is the last base-layer change of both layouts. The plan (the
specification, section 11.6) puts 669 spares, 1.29% of the placed cells,
in 41 clusters. A grid over the standard-cell area keeps every register
within 25 um of a cluster. Further clusters stand beside the AXI handshake
pins, the pixel and ring pins, the pixel clock mux, the reset synchronizers
and the FIFO macro clock gates, where ECO 1 to ECO 4 landed, and SLVT route
buffers run from the rst_core_n pin to the AXI VALID ports.

Each piece of a cluster is one row of cells with its own tie cells, placed
in the free span of a row nearest to its anchor that holds no standing cell
and no standing M1 or M2 wiring, so no standing wire moves. The 16 um
channels of the macro row have only short free spans, so their clusters
come in pieces of one or two cells. The stage (``flow/eco_spares.tcl``)
routes only the 153 tie nets (155 nets in the speed grade, with the two
nets of the enable gate). ``make spare-check`` counts the spares by master
and cluster on the final DEF against the plan. Every register lies within
23.8 um of a cluster (24.1 um in the speed grade), and the check fails on
ECO 4's layout.

7.2 The mux's annotated slews (fourth attempt)
----------------------------------------------

``make mux-slew-table`` sets each clock arc of both mux branches as the SDF
of the annotated runs gives it beside the timer's arc with the mode's
enables held, and sums the differences, with the simulator's rounding, to
the phase that each run measured (run W8). The shortfall is the active
gate's enable. The SDF gives each pin one slew, the worst over all arcs into
it, and the enable's arc sets it, slower than the clock's at SS and faster
at FF. One enable driver therefore moves the two corners in opposite
directions.

Master swaps were predicted from the table and the best checked in
annotated runs at SS (run W9). The speed grade's enable gate takes the SLVT
flavour of its footprint, which moves its SS phase from 1.6825 to 1.6831 ns.
On the 1.0 GHz layout no flavour gains at SS without losing at FF, and the
one size change that gains 0.1 ps needs a site that a neighbour holds, so
that mux is left as it is.

7.3 The VALID cut (ECO 6)
-------------------------

``eco/axi_valid_reset.patch`` gates ARVALID, AWVALID and WVALID by
``rst_core_n`` at the top level, so each pin falls within 350 ps of the
reset's fall (302 ps in the speed grade), and the interconnect sees VALID
low from its second edge after the fall. The change was reviewed once before
its patch (review table, section 9, VC-1 to VC-7). The ring and pixel
outputs keep their cut at the second clock edge, because their receivers do
not share the reset (the specification, section 8.5).

The metal-only stage (``flow/eco_axi_valid.tcl``) joins ten spares of ECO 5
by new wires and routes 22 nets, and every other wire is held. The route
runs from the rst_core_n pin through six SLVT route buffers and one of the
write cluster to three SLVT AND2 gates. Each gate stands ahead of its VALID
port's output buffer, because the first build put the gates between buffer
and pin, and its sign-off failed the electrical check on three ports that
met logic with no buffer between (run E13). The configuration keeps base
layers, ports, pins and outline, and M8 and M9. A first trial route from
the reset tree with RVT buffers reached the pins in 377 to 430 ps at SS
(run W11).

``make axi-reset-sim`` drops the reset at twelve phases of the core cycle
in traffic on the annotated final netlists at SS and FF, and checks the
bound and the pulse width at the pins. It passes on ECO 6 and fails on
ECO 5 (``make axi-reset-sim-bad``). The figures of the cut are given below
(run S17).

.. table:: Reset to VALID before and after the cut (run S17)

   ===============================  ==============  ==================  ==============  ==================
   Item                             ECO 5           ECO 6               Grade ECO 5     Grade ECO 6
   ===============================  ==============  ==================  ==============  ==================
   Bound, SS                        350 ps          350 ps              302 ps          302 ps
   Reset to VALID by the timer, SS  not cut         323.3 ps (ARVALID)  not cut         287.3 ps (ARVALID)
   Same, slack                      not cut         +26.7 ps            not cut         +14.7 ps
   Latest pin fall, annotated SS,   915.0, 2333.7,  307.7, 287.9,       871.8, 2067.0,  273.6, 243.7,
   AR, AW, W (ps)                   2346.6 (fails)  274.9               2068.6 (fails)  252.0
   Latest pin fall, annotated FF    not run         167.3 ps            not run         152.8 ps
   Hold slack, FF                   +2.4 ps         +2.4 ps             +1.4 ps         +1.4 ps
   AXI output setup slack, SS       +131.1 ps       +104.0 ps           +135.1 ps       +86.6 ps
   ===============================  ==============  ==================  ==============  ==================

7.4 Switch items and rebuilds
-----------------------------

The switch item ``resets_handover`` checks the hand-over rule of the
specification (at most two whole pix_90 periods before 120 Hz returns after
a joint reset in a switch) and decides on ECO 4 and every later layout. On
release 1.0 to ECO 3 and the speed grade ``resets_direct`` keeps deciding
(review table, SP-5). ``make switch-sim-handover-bad`` shows the item
failing on the release's RTL. The bad case of the annotated switch run
(``switch-sim-sdf-bad``) now runs and fails as required on ECO 4 to ECO 6 of
both grades.

The layouts of all eleven configurations were rebuilt from a clean clone at
commit 969fa9d (run W12). The seven earlier ones equal the files of run S16
and the four new ones those of run S17. Of 154 files, 143 (netlists, DEF,
SPEF, LEF, Liberty and hand-off SDC) are equal byte for byte, and the
eleven GDS files differ only in the time stamps of their headers.

7.5 Targets and results
-----------------------

The table below gives each target against the results of the hand-off
layouts of releases 1.5 and 1.6. ECO 4 and the speed grade's ECO 4 are
from run S16 (commit ad6a2b3), and ECO 6 and the speed grade's ECO 6 from
run S17 (commit 969fa9d). Aspect and utilization are those of the
placement that each ECO keeps, release 1.0's in run S16 and the speed
grade's in run S14.

.. table:: Targets against results (runs S16 and S17)

   ===================================  =================  =================  =================  =================  =================
   Target                               Limit              ECO 4 (1.5)        ECO 6 (1.6)        Grade ECO 4 (1.5)  Grade ECO 6 (1.6)
   ===================================  =================  =================  =================  =================  =================
   Throughput at 120 Hz                 594 Mpixel/s       594 Mpixel/s       594 Mpixel/s       594 Mpixel/s       594 Mpixel/s
   Core rate                            1 pixel per cycle  1000 Mpixel/s      1000 Mpixel/s      1000 Mpixel/s (3)  1000 Mpixel/s (3)
   Setup slack, SS, every mode          0 ps               +26.8 ps           +26.3 ps           +20.3 ps           +14.7 ps (7)
   Hold slack, SS and FF, every mode    0 ps               +2.4 ps (FF)       +2.4 ps (FF)       +1.4 ps (FF)       +1.4 ps (FF)
   core_clk skew / insertion, SS        80 / 350 ps        35.2 / 314.8 ps    35.2 / 314.8 ps    38.1 / 327.0 ps    38.2 / 327.1 ps
   Pixel skew / insertion, func120      80 / 420 ps        10.6 / 330.9 ps    10.6 / 330.9 ps    13.5 / 376.6 ps    13.5 / 376.3 ps
   Pixel skew / insertion, func90       80 / 420 ps        10.6 / 322.9 ps    10.6 / 322.9 ps    13.5 / 369.0 ps    13.5 / 369.0 ps
   ring_clk skew, SS                    80 ps              8.8 ps             8.8 ps             7.0 ps             7.0 ps
   Gray pointer data-path delay         1.0 ns             bounded at 1.0 ns  bounded at 1.0 ns  bounded, 0.952 ns  bounded, 0.952 ns
   SLVT share                           35% of cells       3.8% (2)           3.8% (2)           4.5% (4)           4.5% (4)
   Aspect ratio, long side north        1.5:1              1.500              1.500              1.500              1.500
   Utilization at placement             54%                53.9%              53.9%              53.9%              53.9%
   Die area (outline goal)              35,944 um2         35,944 um2         35,944 um2         35,944 um2         35,944 um2
   Signal layers                        M1 to M7           M2 to M7           M2 to M7           M2 to M7           M2 to M7
   Static IR drop per rail, TT          2%                 0.90% (6.3 mV)     0.90% (6.3 mV)     0.90% (6.3 mV)     0.90% (6.3 mV)
   Workload power, TT                   55.2 mW (5)        38.9 mW            38.9 mW            39.2 mW            39.2 mW
   DRC, LVS                             clean              clean (1)          clean (1)          clean (1)          clean (1)
   Placed cells                         about 48,000       51,290 final       51,959 final, 669  51,993 final       52,662 final, 669
                                                                              spares                                spares
   Line / branch coverage               90% / 90%          98.7% / 98.1%      98.7% / 98.1%      98.7% / 98.1%      98.7% / 98.1%
   Mutants, all / control               85% / 70%          90% / 100%         90% / 100%         90% / 100%         90% / 100%
   Mux output distortion by timing,     0 ps               +0.0 / -0.2 /      +0.0 / -0.2 /      +0.2 / -0.0 /      +0.2 / -0.0 /
   pix_120, SS / TT / FF (ps)                              +0.0               +0.0               -0.4               -0.4
   Refresh switch, mux phase, RTL and   1.684 ns at least  1.6840 ns          1.6840 ns          1.6840 ns          1.6840 ns
   zero-delay netlist
   Refresh switch, mux phase, final     1.684 ns at least  1.6837 ns SS,      1.6837 ns SS,      1.6825 ns SS,      1.6831 ns SS,
   netlist with delays                                     1.6836 ns FF       1.6836 ns FF       1.6840 ns FF       1.6840 ns FF
                                                           (missed)           (missed)           (missed at SS)     (missed at SS)
   Joint reset in the synchronizer,     1.684 ns at least  1.6840 ns RTL,     1.6840 ns RTL,     1.6840 ns RTL,     1.6840 ns RTL,
   shortest mux phase (6)                                  1.6836 ns FF       1.6837 ns SS       1.6825 ns SS       1.6831 ns SS
   Reset to AXI VALID at the pins, SS   350 ps (302 ps)    not cut            323.3 ps           not cut            287.3 ps
   Spare cells                          about 1%           none               669, 1.29%         none               669, 1.27%
   ===================================  =================  =================  =================  =================  =================

(1) ASAP7 has no sign-off decks. The flow's DRC deck found no marker beyond
the rules that stock blocks break, and LVS traces metal and vias to every
pin.

(2) ECO 3 adds and removes only LVT clock cells, and ECO 4 only LVT and RVT
cells, so the final netlists hold 1,198 SLVT cells of 51,279 and of 51,290,
as ECO 2's does. ECO 5 adds 26 SLVT spares, and ECO 6's final netlist holds
1,224 of 51,959.

(3) The bench's throughput run feeds 1000 Mpixel/s and shows no more than
one pixel per nanosecond. One pixel per core cycle at 952 ps would be
1050 Mpixel/s, which the locked bench does not measure.

(4) At placement, 4.5% of 49,020 cells. The final netlists hold 2,865 SLVT
cells of 51,980 (speed grade) and 2,866 of 51,993 (its ECO 4), and the
speed grade's ECO 6 holds 2,893 of 52,662, with 26 SLVT spares and the
enable gate.

(5) Set at ECO 3. The speed grade's goal is 41.9 mW.

(6) The case ``ring_pixel_reset_in_sync`` of the switch runs, a joint ring
and pixel reset while the 90 Hz enable is in its first synchronizer stage.
The shortest phase is given on the RTL and in the annotated run of the
worse corner.

(7) On the new path from ``rst_core_n`` to ARVALID against its 302 ps
bound. The worst register path is +20.8 ps, from ``axi_wready`` to the
write buffer count.

7.6 Hand-off
------------

Release 1.6 hands off ECO 6 as the 1.0 GHz grade and the speed grade's ECO
6 as the 1.05 GHz grade. Their Liberty views carry the combinational arc
from ``rst_core_n`` to the three VALID pins, and every abstract from ECO 3
on is the same file. In run S17 (commit 969fa9d) ECO 5, ECO 6 and the speed
grade's ECO 5 and ECO 6 gave SIGNOFF PASS, each signed off on its own on
the build of that run. The seven earlier configurations were not signed off
again, and their figures stand from run S16, where release 1.0 and ECO 1
were OPEN on their resets rows. ``make signoff`` was not run whole from a
clean checkout in this release.

7.7 Open items and known weaknesses
-----------------------------------

The items below stood open at the end of release 1.6.

- The annotated switch runs show a shortest mux phase of 1.6837 ns at SS
  and 1.6836 ns at FF in ECO 6, and 1.6831 ns at SS in the speed grade's ECO
  6, against 1.684 ns (run S17). The timer with the enables held puts the
  distortion at +0.0 ps at SS. The rest comes from the SDF's one slew a pin,
  which the static enable of the active gate sets. The requirement as
  written needs zero distortion at every corner. The fourth attempt gained
  0.6 ps at SS in the speed grade and nothing on the 1.0 GHz layout. The
  runs also fail item ``resets_handover`` and the reset cases, on the short
  phases alone. The row ``switch-sim-sdf`` of ``signoff/pending`` holds
  these figures.
- Release 1.0's and ECO 1's RTL send the register file's defaults after a
  ring reset alone, so their configurations fail the bench's resets run and
  its gate-level runs and measure no coverage or mutants (review table,
  CR-3). ECO 2 fixes this and every later ECO keeps the fix.
- Release 1.0's layout, ECO 1 to ECO 3 and the speed grade without its ECO 4
  keep the old mux and fail the joint-reset case in the switch runs.
- The annotated runs of every layout report setup or hold violations at the
  core's copy of the pixel set during a joint ring and pixel reset. No such
  copy reaches a port or the state before the next frame start copies the
  set again, also with every copy replaced by unknown or random values (run
  W6). The checks still fail and stay listed with the annotated runs.
- The annotated SS runs of release 1.0 and ECO 1 also report 12 setup
  violations at clock gates of the ring node in the pixel domain, at
  ``u_sampler.rows_ok`` and at ``u_frame.credit_ok``, between 88.2 and
  90.5 us, in the joint reset cases. They were not traced. Neither layout is
  handed off.
- The pix_90 path of ECO 1 was not tuned on its own. It reads 2 ps of
  distortion at SS, far inside the 90 Hz phases of 2.24 ns.
- Hold slack at FF is 2.4 ps from ECO 3 on (1.4 ps in the earlier layouts),
  at an SRAM input. The flow's ECO holds every endpoint 4 ps over zero by
  its own timer, which read that endpoint 2.6 ps more optimistic than
  sign-off, so little is to spare. The speed grade's smallest hold slack is
  1.4 ps at FF, also at an SRAM input.
- The worst setup path of the 1.0 GHz layout (25.9 ps at SS in ECO 3,
  26.3 ps before) runs from ``axi_arready`` to the enables of the AR slice,
  a known risk of the requirements, and carries a 90 ps delay cell that hold
  repair added for the same input's 0 ps minimum budget at FF. In the speed
  grade's ECO 6 the worst setup path is the cut from ``rst_core_n`` to
  ARVALID (+14.7 ps at SS), and the worst register path is +20.8 ps.
- SRAM inputs (1,075 of them missed hold before repair) and port inputs
  (185) take one or two delay cells each. The SRAM's 50 ps hold exceeds its
  input register's clock-to-pin delay at FF, and inputs have a minimum
  budget of 0 ps at the mean clock arrival. Hanging the SRAM clock pins
  ahead of their registers was tried and dropped.
- In scan shift the pixel and ring trees are stepped 40 ps after core_clk's
  by design, so scan_clk reaches the three domains at different times. Each
  domain's own tree holds the 80 ps skew.
- In the first cycle of a domain's clock after a reset falls, a ring byte
  can still be taken (review table, RR-3). From ECO 6 the VALID pins are cut
  by ``rst_core_n`` within 350 ps (302 ps in the speed grade), with 26.7 ps
  (14.7 ps) to spare at SS. The interconnect can still see VALID high or a
  short pulse at its first edge after the fall, and AW and W can fall a few
  picoseconds apart (VC-5). A reset pulse shorter than two core cycles,
  outside the 60 ns minimum, would drop and raise a waiting VALID (VC-7).
  The cut costs the VALID outputs 27 to 49 ps of their setup margin at SS,
  leaving 104 ps (87 ps in the speed grade).
- In the annotated reset runs the bench's AXI memory, which takes the reset
  at its first rising edge, reports a VALID taken low before that edge as
  withdrawn. The run counts those reports apart from other errors, because
  the cut is meant to do this.
- The held reset registers of ECO 2 sample a chain that clears
  asynchronously and can go metastable. They have the rest of a clock cycle
  to resolve. This is reasoned, not simulated (RR-4).
- The power saving of ECO 3 is that of the macro models, so the saving in
  silicon is smaller.
- The reset reach script classes each register group by reading the RTL,
  and traces one cycle of logic in the functional modes only. A wrong class
  would hide a fault.
- The output delay lines of the pixel output are read past their end for an
  OUT_DELAY below 6, which the specification does not support. The RTL gives
  an unknown value there, so the equivalence job lets an unknown of the RTL
  take any value, and it refuses a reference with undriven nets or z.
- A processed pair that misses its output slot after a long read stall
  takes the rest of that line with it in the bench's late-read case. The
  specification's promise (zero or exact) holds, but the recovery is
  coarse.
- Three mutants survive in the draws of ECO 2 and ECO 3 (runs S11 and S13).
  They are a state window bank's read register stuck at 1, the encoder
  loop's clock gate enable stuck at 1, and one bit of a decoder subtraction
  whose only use is its sign. By reading the RTL and in runs each leaves
  every output unchanged. The bench is locked from release 1.2 on, so no
  test was added.
- ECO 4's new cells sit 11.6 um (6.6 um in the speed grade) from the mux's
  enable registers, in the nearest rows free of standing wiring. The busy
  crossings keep over 328 ps of their 500 ps bound at SS.
- ECO 4's mux adds crossings whose metastability failure rate was not
  computed, among them a select register that drives two registers of its
  own domain (review table, MX-9). The mux also needs the two refresh
  periods to differ by more than the 500 ps bound on its busy crossings.
- Spare clusters in the 16 um channels of the macro row come in pieces of
  one or two cells, and some pieces stand up to 22 um from their grid point.
  Every register still lies within 25 um of a cluster. A spare flop's clock
  pin is tied low, so a fix that uses one must join it to a clock tree leaf
  and check that leaf's skew and hold again.
- Up to release 1.6 the bad case of the annotated switch run ran the core
  at 1.0 GHz and without the hand-over item's plusarg, also for the speed
  grade and the hand-over layouts (closed in release 1.7, section 8.2). The switch run
  counts a period as steady by its length alone, so a runt inside a period
  of exactly the 120 Hz length passes as steady. The bad case is judged on
  the irregular phases, which show it.
- The simulation of VC-5 and VC-7 was not run.
- Sign-off does not analyse crosstalk, electromigration or dynamic drop
  (integration notes, section 7).

8 Release 1.7
=============

8.1 Compact derivative
----------------------

Release 1.7 adds a compact derivative for area recovery: ECO 6's function,
synthesized and laid out afresh at 1.0 GHz on at most 80% of release 1.0's
die (goal 28,755 um2). It is built by ``make compact`` and signed off by
``signoff/whewellite_rtc_compact.toml``, which includes the compact's locked
limits and holds the ports and pin order to release 1.0's layout. Its
outline follows the die goal, not the 54% rule, and is written as a fixed
core size, because a utilization rounds up over the goal (review table,
CD-1 and CD-2). Of the three 1.5:1 cores that fit, only the largest,
200.88 x 133.92 um, keeps the window banks west of the core centre, and the
outline study (run C1) placed and routed all three. The mux's enable
drivers were designed in from release 1.6's slew table, and 605 spare cells
were placed with the standard cells before the clock tree by the compact's
own plan (Whewellite-RTC Specification, section 11.7).

Run S18 failed on two checks: five south pins out of release 1.0's order,
and 12 pins of scan_mode's inverted net over the slew limit after its
enable driver had moved into the clock cluster. The south pins now stay
east of the pixel clock pins, and each moved driver takes a copy of its
inverter. Run S19 gave SIGNOFF PASS. The annotated switch runs pass at FF
and are 0.3 ps short at SS, where the clock path's own distortion is
+0.37 ps with the enables held. This was the fifth attempt at the mux
phase, and none further is planned in this release.

8.2 Loose ends of release 1.6
-----------------------------

The comments of the shared constraints were made true for every layout
that reads them. The resets also clear the glitch-free mux's first stages,
and from ECO 6's RTL on the reset bound holds the path from rst_core_n to
the AXI request VALIDs. Only comments changed, and every layout rebuilt
byte for byte (run W13). The annotated switch run's bad case, and the
injection run's, now take exactly the plusargs of their good runs: the
speed grade's period and the hand-over plusarg. They fail as required on
ECO 4 to ECO 6 and on the speed grade with its ECOs.

8.3 Results
-----------

The results of the compact derivative are given below beside the 1.0 GHz
grade's.

.. table:: Results of release 1.7

   ============================  ==================  ===================
   Item                          Compact (S19)       1.0 GHz ECO 6 (S17)
   ============================  ==================  ===================
   Verdict                       PASS                PASS
   Die area                      28,367 um2          35,944 um2
   Placed utilization            68.9%               53.9%
   Setup slack, SS               +37.6 ps            +26.3 ps
   Hold slack, FF                +2.7 ps             +2.4 ps
   rst_core_n to ARVALID, SS     282.6 ps            323.3 ps
   Workload power, TT            38.83 mW            38.86 mW
   Static IR drop                0.82%               -
   Annotated mux phase, SS / FF  1.6836 / 1.6840 ns  1.6837 / 1.6836 ns
   Spare cells                   605 in 33 clusters  669 in 41 clusters
   ============================  ==================  ===================

8.4 Hand-off and open items
---------------------------

Release 1.7 hands off ECO 6 at 1.0 GHz, the speed grade's ECO 6 and the
compact derivative, with views in ``views/eco6/``,
``views/grade1050_eco6/`` and ``views/compact/``. Still open are the mux
phase (``switch-sim-sdf``) in all three, release 1.0's and ECO 1's resets
rows, the joint-reset case on the layouts that keep the old mux, and a whole
``make signoff --record`` from a clean checkout, which was replaced by the
clean-clone rebuild of run W13. The mux trials of the compact used the
flow's extraction, which put the SS distortion 0.4 ps lower than
sign-off's, and the outline study's figures come from the flow's timer and
router.

9 Release 1.8
=============

9.1 Faults at the ports
-----------------------

ECO 6's RTL was run at its ports with legal input, and three faults broke
rules of the specification. The same RTL stood in all three hand-off
layouts of release 1.7. The causes and mends are given below. The mends are
one change, ``eco/port_fixes.patch``, applied after the five ECO patches.

.. table:: Faults at the ports

   ======================  ==============================================  ==============================================
   Rule                    Cause                                           Mend
   ======================  ==============================================  ==============================================
   State validity          The state decision compared only the previous   The decision also requires that the new read
                           frame's width and height with the new set, so   and write bases equal the previous frame's
                           a moved STATE_BASE0 or STATE_BASE1 still read   write and read bases, which is both bases
                           memory that no frame wrote                      unchanged
   Output and the          After an ingress overflow the core placed each  The first pair written after a loss and every
   constant delay          pair by a count of taken pairs and end-of-line  later pair of its frame carry a blank flag
                           marks, so later pairs left with the drive of    down the pipeline and leave as zero. Each
                           other columns and lines                         FIFO word carries the frame toggle, and a
                                                                           pair with another mark belongs to the next
                                                                           frame
   Resets                  A vsync rise was qualified by the reset as it   A rise counts only if the pipelines were out
                           stood one edge after its sample, so a vsync     of reset at the edge that sampled it
                           sampled at the edge where a reset ends started
                           a frame that fs_vsync_out did not show
   ======================  ==============================================  ==============================================

The testbench gained one case for each, in existing runs: write_stall moves
each base between frames, axi_latency overflows the ingress FIFO with a
pose whose base row moves five rows a line and then runs a frame after one
that lost its last pair, and resets sends a vsync at the edge where a pixel
or a core reset ends and at the edge after it. On ECO 6's RTL the three
runs fail (1,621, 960 and 256 errors, run W15). On the hand-off RTL every
run passes, at RTL and at gate level on all three layouts (run S20). The
mends were reviewed as a plan before the layouts (review table,
section 11).

9.2 Layouts
-----------

The hand-off RTL is laid out afresh in three configurations by the stage
scripts of release 1.0: ``full`` at 1.0 GHz and ``full1050`` at 1.05 GHz on
release 1.0's outline, with every pin from release 1.0's floorplan, and
``compact`` on its own outline. All three take the compact's mux design and
spare cells placed before the clock tree (Whewellite-RTC Specification,
sections 11.7 and 11.8). The first sign-off of both full-size layouts failed
on the slew of the scan_en tree, 0.338 ns and 0.359 ns at SS against
0.32 ns, which the flow's timer does not see because the tree is constant
in every mode. The last layout stage now repairs it with the case analysis
taken off. The first 1.0 GHz layout also placed its pins by rule, and
sign-off's frozen check found 551 of them off release 1.0's places, so it
takes them from release 1.0's floorplan as the speed grade does.

The ECO layouts of releases 1.1 to 1.7 keep their rules and configurations
but are no longer signed off by ``make signoff``, and their metal ECO
scripts serve no layout of release 1.8. Release 1.7's commit, ee24da0,
signs them off as released.

9.3 Results
-----------

The results of run S20 are given below.

.. table:: Results of release 1.8 (run S20)

   ============================  ==================  ==================  ==================
   Item                          1.0 GHz             1.05 GHz            Compact
   ============================  ==================  ==================  ==================
   Verdict                       PASS                PASS                PASS
   Die area                      35,944 um2          35,944 um2          28,367 um2
   Final cells, no fill or taps  52,921              51,917              51,730
   Setup slack, SS               +40.4 ps            +24.8 ps            +38.5 ps
   Hold slack, FF                +2.3 ps             +2.4 ps             +2.7 ps
   rst_core_n to a VALID pin     176.3 ps            197.7 ps            263.9 ps
   Workload power, TT            39.14 mW            39.27 mW            39.13 mW
   Static IR drop                0.90%               0.89%               0.82%
   Annotated mux phase, SS / FF  1.6837 / 1.6839 ns  1.6837 / 1.6836 ns  1.6826 / 1.6832 ns
   Spare cells                   645 in 35 clusters  645 in 35 clusters  605 in 33 clusters
   ============================  ==================  ==================  ==================

9.4 Hand-off and open items
---------------------------

Release 1.8 hands off the three layouts, with views in ``views/full/``,
``views/full1050/`` and ``views/compact/``. The items below stand open.

- The annotated mux phase falls 0.1 to 1.4 ps short of 1.684 ns in every
  layout (``switch-sim-sdf``, figures in the table above). The steady clock
  is as short, so the shortfall is the clock cells' own duty-cycle
  distortion.
- A frame start behind an output underflow that lasts longer than a frame
  can take a skipped frame's pairs as the next frame's first pairs, or a
  later frame's pairs as lines of the frame in progress (review table,
  PF-1). Release 1.9 mends it.
- After an ingress overflow, a frame's later pairs all leave as zero, also
  where a line's position could be known again. The specification allows
  it, and the recovery is coarse.
- The cases of release 1.8 check that every pair after STATUS shows an
  overflow leaves as zero. Pairs between the loss and that STATUS read are
  held only to exact or zero.
- The bench's changed frame 12 of run axi_latency holds back row 8 and row
  49 by address. It shows the fault with fewer failing pairs on ECO 6's RTL
  (160 against 960 before the last pair had to be lost).
- Three mutant survivors stand as before: a window bank's read register
  stuck at 1, the encoder loop's clock gate enable stuck at 1 and one bit of
  a decoder subtraction whose only use is its sign.
- mux-sites-bad needs ECO 6's layout and is left out of ``make signoff``;
  it failed as required in this release on ECO 6's DEF.
- The figures come from run S20, one sign-off run of each layout on commit
  a023f63, and not from one whole ``make signoff --record``.


10 Release 1.9
==============

10.1 Frames told apart by the pairs
-----------------------------------

The hand-off RTL of release 1.8 told the next frame's pairs by a one-bit
frame mark, the pixel domain's frame start toggle, and began frames on the
toggle's events. A frame that lost every pair to an ingress overflow left
the next frame's pairs with the mark of the frame before, so they were
taken as its later lines, and the sampler then waited for rows past the
frame's last line that the fetcher never loads. The core took no pair
again until a reset. Two frame starts that reached the core while a frame
was still inside made it take the pending frame's queued pairs as the newer
frame's first pairs (review table, PF-1).

The mend is one patch, ``eco/frame_numbers.patch``, applied after the port
fixes. Each ingress FIFO word carries its frame's count modulo 16 and the
first pair written of each frame a first mark. The core begins the frame of
a first-marked pair that stands at the head, or with the FIFO empty the
newest accepted frame, and frames in between take their numbers without
state. The column count wraps within its upper half past a lost line end,
so that the sampler and the fetcher count the same lines at W = 2048. Past
16 waiting frames the frames begun use their targets until a frame start
finds the core idle (Whewellite-RTC Specification, section 4.2). The change
was reviewed before the layouts (review table, section 12). The review
found two faults in the first form, which the RTL and the text now avoid,
and one that stands open (FN-1).

The testbench gained four cases in run axi_ready, written from the
specification: held_ready (a frame loses every pair behind a held ARREADY),
early_ready (the next frame's pairs all enter the FIFO), slow_row (two frame
starts while a frame is in the core) and wrap_ready (17 frames wait). On the
hand-off RTL of release 1.8 the run fails with 4,479 errors, 1,056 of them
from wrap_ready, and at gate level on release 1.8's three layouts with
3,423 errors from the first three cases (run W20). On the new RTL every run
passes, at RTL and at gate level on all three layouts (run S22).

10.2 Layouts
------------

The three configurations are laid out afresh by the same stage scripts.
The full-size abstracts are byte-identical to release 1.8's. The compact's
pins keep their edges and order but moved with its placement. The first
layouts met timing but fell below release 1.8's sign-off figures on setup
(+37.0 ps at 1.0 GHz and +30.6 ps on the compact, on the AXI AWREADY paths)
and hold (+1.8 ps at an SRAM address pin). The routed repairs now aim at
40 ps of setup and 6 ps of hold in the derivatives' settings, above the
figures of release 1.8.

10.3 Results
------------

The results of run S22 are given below.

.. table:: Results of release 1.9 (run S22)

   ============================  ==================  ==================  ==================
   Item                          1.0 GHz             1.05 GHz            Compact
   ============================  ==================  ==================  ==================
   Verdict                       PASS                PASS                PASS
   Die area                      35,944 um2          35,944 um2          28,367 um2
   Final cells, no fill or taps  53,295              52,752              52,017
   Setup slack, SS               +42.9 ps            +25.5 ps            +45.8 ps
   Hold slack, FF                +3.7 ps             +4.2 ps             +3.9 ps
   rst_core_n to a VALID pin     237.0 ps            165.4 ps            177.8 ps
   Workload power, TT            39.29 mW            39.34 mW            38.96 mW
   Static IR drop                0.90%               0.90%               0.83%
   Annotated mux phase, SS / FF  1.6833 / 1.6832 ns  1.6837 / 1.6836 ns  1.6833 / 1.6839 ns
   Spare cells                   645 in 35 clusters  645 in 35 clusters  605 in 33 clusters
   ============================  ==================  ==================  ==================

The figures that release 1.8 stated for its layouts and that are worse in
the new layouts are listed below. Each is within its limit but the annotated
mux phase, which misses its limit of 1.684 ns in both releases (section
10.4). All three layouts
are new runs of a changed netlist, so their placement, clock trees and
routes differ from release 1.8's throughout.

.. table:: Figures worse than release 1.8 (S22 against S20)

   ===================================  ========  ===============  ===============  ====================================
   Figure                               Layout    Release 1.8      Release 1.9      Cause
   ===================================  ========  ===============  ===============  ====================================
   Workload power, TT                   full      39.14 mW         39.29 mW         374 more cells (+0.7%), from the
                                                                                    routed repairs' 40 ps setup and 6 ps
                                                                                    hold margins and the new registers
   Workload power, TT                   full1050  39.27 mW         39.34 mW         835 more cells, as above
   Static IR drop, TT                   full1050  0.89%            0.90%            the higher power, as above
   Static IR drop, TT                   compact   0.82%            0.83%            the new placement under the grid
   rst_core_n to a VALID pin, SS        full      176.3 ps         237.0 ps         the new route from the south pin to
                                                                                    the north VALID gates, which the
                                                                                    flow repairs only to its 350 ps
                                                                                    bound
   Latest VALID fall, SS (AR, AW, W)    full      152.8, 164.1,    213.0, 206.3,    as above
                                                  167.8 ps         216.6 ps
   Latest VALID fall, FF (AR, AW, W)    full      86.3, 91.5,      116.7, 106.5,    as above
                                                  93.6 ps          115.2 ps
   Annotated mux phase, SS / FF         full      1.6837 /         1.6833 /         duty-cycle distortion at the mux
                                                  1.6839 ns        1.6832 ns        output of +0.79 ps at SS in the new
                                                                                    placement of the mux's loads (make
                                                                                    mux-slew-table), with the mux cells
                                                                                    and masters unchanged
   core_clk skew / insertion, SS        full      27.3 / 304.5 ps  29.9 / 319.3 ps  the new core tree
   core_clk skew, SS                    compact   30.3 ps          31.8 ps          the new core tree
   Pixel insertion, func120 / func90    full      363.6 / 354.7    372.5 / 363.2    the new pixel tree
                                                  ps               ps
   Pixel skew, func120 and func90       full1050  10.8 ps          17.9 ps          the new pixel tree
   ring_clk skew, SS                    full      7.1 ps           8.8 ps           the new ring tree
   ring_clk skew, SS                    compact   8.0 ps           8.8 ps           the new ring tree
   SLVT share at placement              full      3.4%             4.3%             the 40 ps setup margin of the routed
                                                                                    repairs, which sizes paths up to
                                                                                    SLVT
   SLVT share at placement              compact   3.3%             4.4%             as above
   Least slack of the busy crossings    full      330.0 ps         314.7 ps         the new placement of the mux's busy
                                                                                    registers
   Farthest register from a spare       full1050  22.5 um          24.1 um          the new placement (limit 25 um)
   Farthest register from a spare       compact   21.6 um          21.7 um          the new placement (limit 25 um)
   ===================================  ========  ===============  ===============  ====================================

Utilization at placement moved from 54.1% to 54.3% (full) and 54.2%
(full1050) against the 54% target, with the added cells. Every other figure
is the same or better, among them setup and hold on all three layouts, the
compact's power, mux phase and VALID timing, and the speed grade's mux
phase, which is unchanged.

10.4 Hand-off and open items
----------------------------

Release 1.9 hands off the three layouts, with views in ``views/full/``,
``views/full1050/`` and ``views/compact/``. The items below stand open.

- The annotated mux phase falls 0.1 to 0.8 ps short of 1.684 ns in every
  layout (``switch-sim-sdf``, figures in the table above). The steady clock
  is as short, so the shortfall is the clock cells' own duty-cycle
  distortion.
- The figures of section 10.3 that are worse than release 1.8's stand as
  listed there.
- A frame that begins late in the core, behind an output underflow, takes
  the set that the pixel domain holds when the core begins it, which can
  already be the next frame's after a COMMIT (review table, FN-1). Release
  1.10 mends it (section 11).
- After an ingress overflow, a frame's later pairs all leave as zero, also
  where a line's position could be known again. The specification allows
  it, and the recovery is coarse.
- The bench's wrap case has 17 frames waiting. The boundary cases of exactly
  15 and 16 waiting frames are not run.
- Three mutant survivors stand as before (run S22).
- mux-sites-bad needs ECO 6's layout and is left out of ``make signoff``.
- The figures come from run S22, one sign-off run of each layout on commit
  321a237, and not from one whole ``make signoff --record``.

11 Release 1.10
===============

11.1 Configuration held for a late frame
----------------------------------------

The pixel domain of release 1.9 took a pending set whenever it was between
frames, and the core copied the pixel domain's set when it began a frame. A
frame that the core began late, behind an output underflow, therefore took
a set committed after it had been accepted: its pose, its state buffers and
the next frame's state decision followed the next frame's set (review table,
FN-1).

The mend is one patch, ``eco/config_hold.patch``, applied after the frame
numbers. The core returns the number of the last frame begun as a 4-bit
Gray count that steps by one, and its flag of 16 waiting frames. The pixel
domain takes the fields that the core copies, with W and H, only while it is
between frames, the two counts match and the flag is low. REFRESH_90 and
OUT_DELAY, which the pixel domain alone uses, are taken at the first point
between frames as before, so a refresh switch stays in the blank. The set is
acknowledged when its second part loads (Whewellite-RTC Specification,
section 8.3, and Interface Specification, section 4.3). The change was
reviewed before the final layouts (review table, section 13). The review
found that the first form, which held the whole set, could move a refresh
switch out of the blank and could take a set while 16 frames waited. The
final form avoids both.

The testbench gained four cases, written from the specification: late_bases
and late_pose (a COMMIT behind a frame begun late) and wrap_set (a COMMIT
while exactly 16 frames wait) in run axi_ready, and late_switch (a refresh
switch behind a frame begun late) in run switch. On release 1.9's hand-off
RTL run axi_ready fails with 861 errors from the first two cases (run W21).
With all four cases, sign-off's gate-level runs on release 1.9's three
layouts fail switch with 430 errors and axi_ready with 3,067, on the
synthesized and final netlists from all four starts, and the other ten runs
pass (run W22). On the new RTL every run passes, at RTL and at gate level on
all three layouts (run S24). The bench
takes about 35 s. The switch simulation keeps its own copy of the five
switch frames that it plans.

11.2 Layouts
------------

The three configurations are laid out afresh by the same stage scripts. The
full-size abstracts are byte-identical to release 1.9's. The compact's pins
keep their edges and order but moved with its placement. Three settings
were added for the 1.05 GHz layout, after its first layout lost a reset port
buffer to the setup repair and 12 ps of setup to the last hold repair: the
reset port nets are kept after the port buffers are placed, the last hold
repair keeps the setup slack that routing left, and the last stage repairs
setup up to the routed margin. Both full-size layouts take an 8 ps routed
hold margin, because sign-off reads their port and SRAM hold 3 to 3.6 ps
below the flow. In every derivative the glitch-free mux's combine cell now
drives one delay buffer, where it had driven the pixel tree's BUFx16f root
when the tree balance needed no delay, which cost the compact 3 ps of mux
phase. The runs are recorded in the runs table (F13 to F23).

11.3 Results
------------

The results of run S24 are given below.

.. table:: Results of release 1.10 (run S24)

   ============================  ==================  ==================  ==================
   Item                          1.0 GHz             1.05 GHz            Compact
   ============================  ==================  ==================  ==================
   Verdict                       PASS                PASS                PASS
   Die area                      35,944 um2          35,944 um2          28,367 um2
   Final cells, no fill or taps  52,422              52,306              53,042
   Setup slack, SS               +53.5 ps            +22.1 ps            +58.9 ps
   Hold slack, FF                +4.1 ps             +4.0 ps             +4.1 ps
   rst_core_n to a VALID pin     181.4 ps            177.9 ps            231.8 ps
   Workload power, TT            39.31 mW            39.32 mW            38.98 mW
   Static IR drop                0.90%               0.90%               0.82%
   Annotated mux phase, SS / FF  1.6838 / 1.6840 ns  1.6824 / 1.6834 ns  1.6839 / 1.6835 ns
   Spare cells                   645 in 35 clusters  645 in 35 clusters  605 in 33 clusters
   ============================  ==================  ==================  ==================

The figures that release 1.9 stated for its layouts and that are worse in
the new layouts are listed below. Each is within its limit but the annotated
mux phase, which misses its limit of 1.684 ns in both releases. All three
layouts are new runs of a changed netlist, so their placement, clock trees
and routes differ from release 1.9's throughout.

.. table:: Figures worse than release 1.9 (S24 against S22)

   ===================================  ========  ===============  ===============  ====================================
   Figure                               Layout    Release 1.9      Release 1.10     Cause
   ===================================  ========  ===============  ===============  ====================================
   Setup slack, SS                      full1050  +25.5 ps         +22.1 ps         the AXI AWREADY and WREADY capture
                                                                                    registers hang 40 ps early on the
                                                                                    core tree against the clock that
                                                                                    the port budget refers to; three
                                                                                    layouts with the repairs of section
                                                                                    11.2 gave +15.6, +18.7 and +22.1 ps
   Hold slack, FF                       full1050  +4.2 ps          +4.0 ps          an SRAM address pin, which sign-off
                                                                                    reads 4.2 ps below the flow's 8 ps
                                                                                    margin
   Annotated mux phase, SS / FF         full1050  1.6837 /         1.6824 /         duty-cycle distortion at the mux
                                                  1.6836 ns        1.6834 ns        output of -1.49 ps at SS by the
                                                                                    flow's timer (+0.16 ps before): the
                                                                                    combine cell's wire to its delay
                                                                                    buffer is about 5.7 um, against
                                                                                    2 um
   Annotated mux phase, FF              compact   1.6839 ns        1.6835 ns        the new placement of the mux's
                                                                                    loads, with the mux cells and
                                                                                    masters unchanged
   Workload power, TT                   full      39.29 mW         39.31 mW         the added registers of the
                                                                                    configuration hold and the 8 ps
                                                                                    hold margin
   Workload power, TT                   compact   38.96 mW         38.98 mW         1,025 more cells, from the new
                                                                                    placement's repairs
   rst_core_n to a VALID pin, SS        full1050  165.4 ps         177.9 ps         the new route from the south pin to
                                                                                    the north VALID gates, which the
                                                                                    flow repairs only to its bound
   rst_core_n to a VALID pin, SS        compact   177.8 ps         231.8 ps         as above
   Latest VALID fall, SS (AR, AW, W)    full1050  157.2, 157.4,    160.6, 161.2,    as above
                                                  154.0 ps         169.4 ps
   Latest VALID fall, FF (AR, AW, W)    full1050  89.7, 84.9,      94.6, 92.0,      as above
                                                  84.4 ps          96.5 ps
   core_clk skew / insertion, SS        full1050  23.7 / 294.9 ps  24.5 / 309.2 ps  the new core tree
   Pixel insertion, func120 / func90    full      372.5 / 363.2    374.0 / 371.4    the new pixel tree
                                                  ps               ps
   Pixel skew, func120 and func90       compact   10.9 ps          22.2 ps          the new pixel tree, with its
                                                                                    earliest sink the egress FIFO's
                                                                                    read clock
   ring_clk skew, SS                    full1050  5.6 ps           8.5 ps           the new ring tree
   ring_clk skew, SS                    compact   8.8 ps           10.8 ps          the new ring tree
   SLVT share at placement              full1050  2.7%             3.5%             the repairs of section 11.2, which
                                                                                    size paths up to SLVT
   Least slack of the busy crossings    all       314.7, 315.6,    290.4, 286.1,    the new placement of the mux's busy
                                                  279.5 ps         265.0 ps         registers (bound 500 ps)
   Farthest register from a spare       full      23.2 um          23.3 um          the new placement (limit 25 um)
   Farthest register from a spare       compact   21.7 um          22.1 um          the new placement (limit 25 um)
   ===================================  ========  ===============  ===============  ====================================

Utilization at placement moved from 54.3% to 54.4% (full) and from 69.0% to
69.1% (compact), with the added cells. Every other figure is the same or
better, among them setup and hold at 1.0 GHz and on the compact, the 1.0 GHz
layout's mux phase at both corners (1.6840 ns at FF meets the limit), the
compact's mux phase at SS, the 1.0 GHz layout's VALID timing and the speed
grade's power.

11.4 Hand-off and open items
----------------------------

Release 1.10 hands off the three layouts, with views in ``views/full/``,
``views/full1050/`` and ``views/compact/``. The items below stand open.

- The annotated mux phase misses 1.684 ns in every layout at SS and in the
  1.05 GHz and compact layouts at FF (``switch-sim-sdf``, figures in the
  table above). The steady clock is as short, so the shortfall is the clock
  cells' own duty-cycle distortion.
- The figures of section 11.3 that are worse than release 1.9's stand as
  listed there.
- After an ingress overflow, a frame's later pairs all leave as zero, also
  where a line's position could be known again. The specification allows
  it, and the recovery is coarse.
- A frame whose every pair missed its slot still writes its state, and the
  next frame reads it, although the panel showed zeros for it. The
  specification's state rules allow it.
- The bench runs 16 and 17 waiting frames. 15 waiting frames, a vsync in
  the window after a late begin (review table, CH-3) and a set pending with
  video stopped behind 17 frames (CH-4) are not run.
- Three mutant survivors stand as before (run S24).
- mux-sites-bad needs ECO 6's layout and is left out of ``make signoff``.
- The figures come from run S24, one sign-off run of each layout, and not
  from one whole ``make signoff --record``.
