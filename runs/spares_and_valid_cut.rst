.. ---------------------------------------------------------------------------
.. spares_and_valid_cut.rst  Spare cells, the mux slews and the VALID cut
.. ---------------------------------------------------------------------------

==========================================================
Spare cells, the mux's annotated slews and the VALID cut
==========================================================

1 Summary
=========

Release 1.6 gives both hand-off layouts spare cells and one change to the
pixel mux's enable drive as their last base-layer change (ECO 5), then cuts
the AXI request VALID outputs with the raw core reset in metal and vias
alone (ECO 6). The stages ran on the routed databases of ECO 4 (runs E12 and
E13) and of the speed grade's ECO 4 (G8 and G9), and run S17 signed off the
four new configurations on commit 969fa9d. The figures below are from S17
unless a run is named.

.. table:: Results of release 1.6 (run S17)

   ===========================  ==============  ==============  ==============  ==============
   Item                         ECO 5           ECO 6           1.05 GHz ECO 5  1.05 GHz ECO 6
   ===========================  ==============  ==============  ==============  ==============
   Verdict                      PASS            PASS            PASS            PASS
   Setup slack, SS              +26.8 ps        +26.3 ps        +21.1 ps        +14.7 ps
   Hold slack, FF               +2.4 ps         +2.4 ps         +1.4 ps         +1.4 ps
   Workload power, TT           38.86 mW        38.86 mW        39.16 mW        39.16 mW
   Cells added / resized        669 / 0         0 / 0           669 / 1         0 / 0
   Nets routed again            153             22              155             22
   Reset to VALID, SS, slack    not cut         +26.7 ps        not cut         +14.7 ps
   Annotated mux phase, SS      1.6837 ns       1.6837 ns       1.6831 ns       1.6831 ns
   Annotated mux phase, FF      1.6836 ns       1.6836 ns       1.6840 ns       1.6840 ns
   ===========================  ==============  ==============  ==============  ==============

2 Spare cells (ECO 5)
=====================

The plan (Whewellite-RTC Specification, section 11.6, and
``flow/spare_plan.txt``) was written before the stage. The stage
(``flow/eco_spares.tcl``) reads it, finds each anchor by query, and places
each piece of a cluster in the free span of a row nearest to the anchor,
where a free span holds no standing cell and no standing wire or via on M1
or M2 grown by the M2 pitch. Fill under a span is taken out, the spares are
tied and marked dont_touch, only the new tie nets are routed, and the gaps
between spares are filled again.

The plan changed twice in the trial runs of E12, before the stage was
committed:

- With one row of 16 cells a cluster, the six clusters in the 16 um channels
  of the macro row found no free span of 9 um within 15 um of their points.
  The free spans there are mostly 1 to 3 um long, between the macro pins'
  wiring. The search then took spans up to 125 um away, and 813 registers
  lay over 25 um from a cluster, the farthest 54 um (bank 0's read data at
  the channel's foot). The clusters were split into pieces with their own
  tie cells: two pieces for a full cluster, and eight pieces of one or two
  cells for a channel cluster. grid_22 in the centre gap took the channel
  form too, after 30 registers at its west side lay up to 27.1 um away.
- The first route clusters held RVT buffers and started at the reset
  synchronizers. The timer gave the cut on that route 32 to 80 ps over
  350 ps at SS on a trial of ECO 6 (section 4), so the route clusters were
  moved to the rst_core_n pin and given SLVT buffers, and the AXI clusters
  two SLVT AND2 gates and buffers more.

The final plan has 669 spares in 41 clusters, 1.29% of 51,968 placed cells
other than fill and taps. The fill under the spares (2,930 cells on the
1.0 GHz layout, 2,940 on the speed grade's) was taken out and 389 and 406
fill cells went back into the gaps. Every standing net kept its wires: the
DEF's routing of every net of ECO 4 is unchanged in ECO 5 but for the speed
grade's two nets of the enable gate (section 3). ``make spare-check``
counted the spares by master and cluster on each final DEF:

.. code-block:: none

   spares 669 of 51968 placed cells other than fill and taps (1.29 %)
   largest distance 23.766 um from u_sampler.row_high[8]$_DFFE_PP_ to cluster grid_03
   PASS clusters: 41 planned, 41 found
   PASS mix: 41 clusters as planned
   PASS near: every centroid within 25 um, largest 16.206 um
   PASS reach: 0 of 12626 registers beyond 25 um, largest 23.766 um (u_sampler.row_high[8]$_DFFE_PP_)
   PASS ties: 1156 inputs checked, all on their tie net
   PASS outputs: 516 outputs checked, none on a net

On the speed grade's layout the farthest register is 24.1 um away. On
ECO 4's layout the check fails on every item (``make spare-check-bad``).
Pieces that stand more than 12 um from their anchor are those of the
channels at x 76.3 and 204.2 um, y 63 um (up to 22.1 um), grid_22's reset
flop piece (12.1 um), and the pin clusters, whose anchors lie on the die
edge beyond the FIFO macros (axi_write, pixel_in, pixel_out, up to
22.3 um).

3 The mux's annotated slews (fourth attempt)
============================================

3.1 Table
---------

``make mux-slew-table`` sets, for each cell and wire of both mux branches
from the port through the test muxes and the glitch-free mux to the first
tree buffers, the SDF's rise and fall delays of the clock arc beside the
timer's delays of the same arc with the mode's enables held by case
analysis, and the input whose arc sets each output slew. The SDF is written
by the layout tool, so the table is timed by it as well: the timer reproduces
the SDF's rows to 0.0000 ps, where sta and openroad differ by up to 1.77 ps
because they still pass slews through inputs held by case analysis. The
differences, with the simulator's rounding of each delay to 1 fs and then to
the runs' 100 fs, add up to the phase that each annotated run measured, in
all eight runs (two layouts, SS and FF, both modes). The rows that differ on
the 120 Hz path are listed below; every other cell and wire differs by at
most 0.0002 ps.

.. table:: Rows of the 120 Hz path where the SDF and the mode differ (ECO 4 layouts, run W8)

   ==========  ======================  ==============  ==================================  ==========================
   Layout      Row                     SDF, mode (ps)  Cause                               Phase SDF / mode / run (ps)
   ==========  ======================  ==============  ==================================  ==========================
   ECO 4, SS   u_combine A to Y, rise  19.23, 18.85    u_gate0 output fall slew set by     -0.3 / +0.0 / -0.3
                                                       its enable B, 15.36 ps against
                                                       14.11 from the clock
   ECO 4, FF   u_combine A to Y, fall  6.04, 6.29      min side: u_gate0 output rise slew  -0.4 / +0.0 / -0.4
                                                       from B, 7.57 ps against 10.80 from
                                                       the clock
   Grade, SS   u_combine A to Y, rise  20.11, 18.26    B sets both edges: 20.70 and 19.33  -1.5 / +0.2 / -1.5
                                                       ps against 13.29; the enable gate
                                                       is an RVT NAND2x1
   Grade, FF   u_combine A to Y, fall  6.04, 6.15      min side: B 8.94 ps against 10.25   +0.0 / +0.1 / +0.0
   ==========  ======================  ==============  ==================================  ==========================

The idle branch's slew at u_combine's other input moves only the tree
buffer after the measuring point, so the pass1 gate plays no part. The
cause is the enable of the active gate: at SS the SDF's maximum side takes
its slower slew, and at FF its minimum side takes its faster one, so one
driver moves the two corners in opposite directions.

3.2 Candidates
--------------

Master swaps were tried on copies of the final netlists with the same
parasitics, each predicted by the table and the best checked in an
annotated run at SS (run W9).

.. table:: Candidate swaps, predicted distortion at SS and FF (run W9)

   ======  ==========================================  ===============  ================================
   Layout  Change                                      SS / FF (ps)     Annotated run at SS
   ======  ==========================================  ===============  ================================
   ECO 4   none (ECO 4)                                -0.3 / -0.4      high 1.6837, low 1.6843 ns
   ECO 4   u_pass0 NAND2x2 LVT to SLVT                 -0.4 / -0.3      not run
   ECO 4   u_pass0 to RVT                              -0.4 / -0.4      not run
   ECO 4   enable0_q DFFLQNx1 to DFFLQNx2              -0.2 / -0.4      high 1.6838, low 1.6842 ns
   ECO 4   enable0_q to DFFLQNx3                       -0.3 / -0.4      not run
   ECO 4   test mux u_pass to LVT                      -1.6 / -0.6      not run
   ECO 4   test mux u_select to LVT                    +1.3 / +0.2      not run
   Grade   none (grade ECO 4)                          -1.5 / +0.0      high 1.6825 ns
   Grade   enable gate NAND2x1 RVT to LVT              -1.2 / +0.0      not run
   Grade   enable gate NAND2x1 RVT to SLVT             -0.9 / +0.0      high 1.6831, low 1.6849 ns
   Grade   enable gate to NAND2x2 LVT                  -0.5 / +0.0      not run
   Grade   NAND2x2 LVT and enable0_q DFFLQNx2          -0.4 / -0.1      high 1.6836, low 1.6844 ns
   ======  ==========================================  ===============  ================================

The test muxes' swaps move the clock's own distortion by 1 to 2 ps and break
the balance that ECO 1 set, so they were left out. On the 1.0 GHz layout no
flavour swap gains at SS without losing at FF, and the one size change that
gains (enable0_q to DFFLQNx2, 0.1 ps at SS) needs a site that
enable1_sync_q holds, so ECO 5 leaves that mux as it is. On the speed grade
the enable gate takes the SLVT flavour of its footprint, the best swap that
costs nothing at FF and moves no wire.

3.3 Result
----------

.. table:: Shortest mux output phase of the annotated switch runs

   ===============  ==============  ==============
   Layout           SS              FF
   ===============  ==============  ==============
   ECO 4 (S16)      1.6837 ns       1.6836 ns
   ECO 5            1.6837 ns           1.6836 ns
   ECO 6            1.6837 ns           1.6836 ns
   Grade ECO 4      1.6825 ns       1.6840 ns
   Grade ECO 5      1.6831 ns          1.6840 ns
   Grade ECO 6      1.6831 ns          1.6840 ns
   ===============  ==============  ==============

The enable, hand-over and tree checks stay within their limits before and
after ECO 5, as the table below gives (runs S16 and S17).

.. table:: Mux and tree checks before and after ECO 5 (runs S16 and S17)

   ======================================  ==============  ==============  ==============  ==============
   Check                                   ECO 4           ECO 6           Grade ECO 4     Grade ECO 6
   ======================================  ==============  ==============  ==============  ==============
   Gate 0 / gate 1 enable hold, FF         140.4 / 152.4   140.4 / 152.4   129.7 / 133.3   126.5 / 133.3
   Busy crossings, least slack, SS         328.2 ps        328.1 ps        334.1 ps        334.1 ps
   Pixel skew / insertion, func120, SS     10.6 / 330.9    10.6 / 330.9    13.5 / 376.6    13.5 / 376.3
   Timer's distortion, SS / TT / FF (ps)   +0.0/-0.2/+0.0  +0.0/-0.2/+0.0  +0.2/-0.0/-0.4  +0.2/-0.0/-0.4
   ======================================  ==============  ==============  ==============  ==============

The SLVT enable gate takes 3.2 ps of the speed grade's gate 0 enable hold
at FF, of 126.5 ps left.

The phase reaches 1.684 ns at neither corner of both grades, so
``switch-sim-sdf`` stays open. What limits it is the SDF's one slew a pin:
the enable's static arc sets the gate's output slew on the maximum side at
SS and on the minimum side at FF, so no enable driver removes the effect at
both corners, and the speed grade adds +0.29 ps of its own clock distortion
and the simulator's rounding. By the timer with the enables held, the
distortion is +0.0 ps at SS on both ECO 4 layouts. No further attempt is
made in this release.

4 The VALID cut (ECO 6)
=======================

``eco/axi_valid_reset.patch`` gates each VALID port by rst_core_n at the top
level and leaves the registers as they are. It was reviewed once before its
patch (review table, section 9). The stage (``flow/eco_axi_valid.tcl``)
adds, moves and resizes no cell. It takes ten spares of ECO 5: the first
SLVT buffer of route_01 to route_06 and one of axi_write carry the reset from
the rst_core_n port net north through the centre gap and then west, and
three SLVT AND2 gates (one of axi_read, two of axi_write) stand ahead of the
VALID ports' output buffers. 22 nets are routed: seven new reset nets, three
new nets from the gates to the buffers, the three VALID register nets that
feed the gates in place of the buffers, the rst_core_n port net and the
eight tie nets that the used spares leave. Every other net keeps its wires,
and M8 and M9 are unchanged, which the sign-off's frozen check holds with
base_layers.

The first build put each gate between its output buffer and the pin, which
kept the VALID register nets as they were. Its sign-off failed the
electrical check, because the ports then met logic with no buffer between
(``port_buffers: 3 ports meet logic with no buffer or pad between:
axi_arvalid, axi_awvalid, axi_wvalid``), so the gates moved ahead of the
buffers and that run was stopped.

A first trial tapped the reset tree behind three of its buffers, beside
the synchronizers, and drove the route with RVT buffers. Extracted and timed
at SS, it reached the pins in 377 to 430 ps against 350 ps, 192 ps of that
before the route. With the route from the pin and SLVT buffers the trial
gave 264 ps (ARVALID), 233 ps and 229 ps, and 259 ps on the speed grade's
layout against 302 ps.

.. table:: Reset to VALID and FF hold, before and after the cut (run S17)

   ===============================  ==============  ==================  ==============  ==================
   Item                             ECO 5           ECO 6               1.05 GHz ECO 5  1.05 GHz ECO 6
   ===============================  ==============  ==================  ==============  ==================
   Bound, SS                        350 ps          350 ps              302 ps          302 ps
   Reset to VALID, SS, worst        not cut         323.3 ps (ARVALID)  not cut         287.3 ps (ARVALID)
   Hold slack, FF                   +2.4 ps         +2.4 ps             +1.4 ps         +1.4 ps
   AXI output setup slack, SS       +131.1 ps       +104.0 ps           +135.1 ps       +86.6 ps
   ===============================  ==============  ==================  ==============  ==================

``make axi-reset-sim`` runs the annotated final netlist at SS and FF with
twelve core resets in traffic, their falls spread over the core cycle (k/12
of the period plus 17 ps), a VALID pin high at each fall, and samples the
three pins 650 ps before each core edge. On ECO 6 every pin fell within the
bound in every case, with no pulse after a fall, and every sample from the
second edge after a fall read low (run S17):

.. table:: Latest fall of each VALID pin after the reset's fall (run S17)

   ================  =====  =============================  ========
   Layout            Bound  SS: AR, AW, W (ps)             FF (ps)
   ================  =====  =============================  ========
   ECO 6             350    307.7, 287.9, 274.9            167.3
   Grade ECO 6       302    273.6, 243.7, 252.0            152.8
   ECO 5             350    915.0, 2333.7, 2346.6 (fails)  not run
   Grade ECO 5       302    871.8, 2067.0, 2068.6 (fails)  not run
   ================  =====  =============================  ========

Each pin was high at the fall in 6 of the 12 cases, and 8 of 12 first-edge
samples read high at SS, as the specification allows. The bench's AXI memory
reported a VALID withdrawn at its falling edge ahead of its first rising
edge after a fall 2 times at SS and 4 at FF on ECO 6; the run counts these
apart, because the cut takes VALID low there by design. On ECO 5 the run
fails on item bound (``make axi-reset-sim-bad``), as the VALID registers
clear only at the second edge. The timer puts the same path at 323.3 ps
(ARVALID) against 350 ps at SS, and at 287.3 ps against 302 ps in the speed
grade.

5 Not checked
=============

- The seven earlier configurations were not signed off again. All eleven
  layouts were rebuilt from a clean clone at commit 969fa9d (run W12) and
  compared with the builds of runs S16 and S17: 143 of 154 files (netlists,
  DEF, SPEF, LEF, Liberty and hand-off SDC) are the same bytes, and the
  eleven GDS files differ only in the time stamps of their library and
  structure headers.
- ``make signoff`` with ``--record`` was not run whole from a clean checkout
  in this release; the four new configurations were signed off one by one
  on the build of run S17.
- The simulation of VC-5 and VC-7 (review table, section 9) and a failure
  rate of the mux's new crossings.
- The test muxes' swaps and the size changes of section 3.2 were predicted
  from the table with the released parasitics; only the runs named there
  were simulated.
