.. ---------------------------------------------------------------------------
.. switch_hazards.rst  Lost frames, mux runt and the pixel set at a reset
.. ---------------------------------------------------------------------------

=====================================================
Lost frames, mux runt and the pixel set at a reset
=====================================================

1 Summary
=========

Release 1.4 left three effects of the annotated switch runs unexplained: the
lost frames of the speed grade's trial layouts G4 and G5 at SS, a 0.1427 ns
low phase of G4's mux output, and setup and hold violations at the core's
copy of the pixel set during a joint ring and pixel reset. Each was traced
edge by edge and put in its class by a run that changes one thing.

.. table:: Causes and their class

   ==================  ===============================================  ====================  =======================
   Effect              Cause                                            Class                 Run that shows it
   ==================  ===============================================  ====================  =======================
   Lost frames         The bench's AXI memory samples the ports on the  effect of the         W3
                       falling edge of core_clk at the port, and at     annotation
                       952 ps the annotated outputs change around that
                       edge; an AWVALID high for 0.936 ns between two
                       falling edges was never seen
   Runt phase          A select that the reset rule turns back while    hazard of the         W4
                       the 90 Hz enable is in its first synchronizer    design (RTL)
                       stage lets both enables rise
   Pixel set copied    The core's copy of the pixel set is taken every  harmless; crossing    W6
   in a reset          cycle while the pixel reset acts in the core,    reason restated
                       and the pixel domain returns the set to its
                       defaults under it
   ==================  ===============================================  ====================  =======================

The runt's cause is in the RTL of every released mux, release 1.0's and the
first ECO's alike, so every released layout can reach it. ECO 4 (1.0 GHz)
and the speed grade's ECO 4 replace the mux's enable logic on the routed
databases (section 6). The lost frames are a fault of the switch harness,
which now gives the AXI memory core_clk delayed by the specification's core
insertion limit. The copy in a reset reaches no port and no state, so the
crossing reason of every configuration now states that case and the run
that shows it.

2 Reproduction
==============

G4 and G5 are built from committed files: ``make GRADE=1050
ENABLE_DRIVER=L final`` (G4, NAND2x2 LVT) or ``ENABLE_DRIVER=R`` (G5,
NAND2x2 RVT), into ``build/whewellite_rtc_1050_driver_L`` or ``_R``, with
the settings file ``flow/grade1050_driver.tcl`` after the grade's. The tree
stage gives the driver of the 120 Hz gate's enable (``_051527_``) the
master. The sign-off's parasitics of each come from ``signoff run
signoff/whewellite_rtc_1050.toml -D run=build/whewellite_rtc_1050_driver_L
--only parasitics``. G5's final DEF and netlist equal release 1.4's scratch
copy by checksum. Release 1.0, the three ECOs and the grade rebuilt byte for
byte after the change (65 checksums of netlists, DEF, Liberty, LEF and
hand-off SDC).

The annotated runs with the harness as released in 1.4 gave the figures
below.

.. table:: Annotated switch runs of G4 and G5 (run W1 and W2)

   ======  ======  ===================  =================  ===========  ==========
   Layout  Corner  Parasitics           Shortest phase     Pixels as    Check
                                        high / low (ns)    model        violations
   ======  ======  ===================  =================  ===========  ==========
   G4      SS      own sign-off         1.6833 / 0.1427    1276 / 5120  0
   G4      FF      own sign-off         1.6838 / 1.6842    5120 / 5120  0
   G5      SS      own sign-off         1.6833 / 1.6847    3765 / 5120  8
   G5      SS      flow's (as in 1.4)   1.6830 / 1.6850    2905 / 5120  5
   G5      FF      own sign-off         1.6839 / 1.6841    5120 / 5120  0
   ======  ======  ===================  =================  ===========  ==========

G4's figures came back exactly. G5's differ from release 1.4's because that
run read the flow's parasitics of G5 (``final.spef``); with them the 2905
pixels and 5 violations came back. The violations are all at
``u_frame.frame_sched_*`` (section 5).

3 Lost frames
=============

The first pixel that differs from the model is frame 1, pair 0, at
38190 ns in G4's SS run: 000000 where 00000b is expected. It follows from
frame 0's first state write, whose edges are listed below (ports at the
bench, core_clk at 952 ps).

.. table:: Frame 0's first state write in G4 at SS (run W1)

   ============  =============  ====================================================
   Time (ns)     Signal         Event
   ============  =============  ====================================================
   34972.276     core_clk       rises; the AW and W registers load
   34972.744     axi_wvalid     rises, 0.468 ns after the edge
   34972.752     core_clk       falls; the AXI memory samples WVALID high, AWVALID low
   34972.757     axi_awvalid    rises, 0.481 ns after the edge
   34973.681     axi_wvalid     falls (the beat was taken)
   34973.693     axi_awvalid    falls (the request was taken, READY being high)
   34973.704     core_clk       falls; the memory samples AWVALID low again
   ============  =============  ====================================================

The memory never saw the request, so it returned no write response. At
frame 1's start (37729.6 ns) ``u_frame.deciding`` set and ``frame_ready``
cleared, and ``deciding`` stayed set because ``previous_writes`` never
drained. That register is the first to take a value that a zero-delay run
does not give it. Frame 1 was never ready, the ingress FIFO overflowed, the
egress FIFO ran empty and the output carried zeros. Over frame 0's
writes and frame 1's first reads (34 to 40 us) the AXI outputs changed
between 0.408 and 0.493 ns after the rising edge at the port, across the
falling edge at 0.476 ns. The other layouts' outputs all changed before
that edge, by the margins below, which is why none of them lost a frame.
The design meets its port budgets, which count from the mean clock arrival
at the registers, about 330 ps after the edge at the port.

.. table:: Latest AXI output change against the memory's sampling edge, SS

   ===============  =========  ================  ==================  ==================
   Layout           Period     Changes (ns       Margin, memory on   Margin, memory on
                    (ns)       after the edge)   core_clk (ns)       core_clk + 350 ps
   ===============  =========  ================  ==================  ==================
   G4               0.952      0.408 - 0.493     -0.017              +0.333
   G3               0.952      0.409 - 0.447     +0.029              +0.379
   ECO 1            1.000      0.411 - 0.467     +0.033              +0.383
   ECO 2            1.000      0.411 - 0.467     +0.033              +0.383
   ECO 3            1.000      0.411 - 0.468     +0.032              +0.382
   ECO 4            1.000      0.411 - 0.468     +0.032              +0.382
   Grade ECO 4      0.952      0.409 - 0.447     +0.029              +0.379
   ===============  =========  ================  ==================  ==================

Run W3 changed only the AXI memory's clock: core_clk delayed by 350 ps, the
specification's core insertion limit, as a top balances the interconnect's
port registers to the block's clock. G4 and G5 then passed 5120 of 5120
pixels with no AXI error at SS, and their remaining failures are those of
every layout (section 4 and the duty cycle). The annotated runs now pass
``+axi_clock_delay_ns=0.35``, which gives every layout the margin of the
last column (``make switch-trace-SS`` over the AXI ports, runs W3 and W5).

4 Runt phase
============

4.1 Trace
---------

G4's runt came in the second round of the joint ring and pixel reset during
a switch from 120 to 90 Hz. The edges below run from the last regular
120 Hz period to the first regular period after the runt. Pins are those of
``u_clocks.u_pix_gfmux``; ``_051527_`` drives gate 0's enable and
``_051162_`` is the reset term of the select.

.. table:: Mux edges around G4's runt at SS (run W1, ``make switch-trace-SS``)

   ==========  ===============================  =====  =========================================
   Time (ns)   Pin                              Value  Event
   ==========  ===============================  =====  =========================================
   87208.131   u_combine/Y                      0      last regular 120 Hz fall, the stop
   87208.303   enable0_q/CLK                    fall   pix_120 at the enable registers
   87208.377   enable0_q/QN                     1      enable 0 cleared
   87208.393   u_gate0/B                        0      120 Hz gate closed while pix_120 is low
   87208.434   enable1_sync_q/D                 1      select and enable 0 low
   87210.977   enable1_sync_q/CLK               fall   first pix_90 fall after the stop
   87211.046   enable1_sync_q/QN                0      90 Hz enable in its first stage
   87211.526   rst_pix_n, rst_ring_n            0      joint reset, 3.395 ns after the stop
   87211.686   _051162_/Y                       0      select turned back to 120 Hz
   87211.742   enable0_sync_q/D                 1      enable 1 is still low
   87215.104   enable0_sync_q/QN                0      enable 0 in its first stage
   87215.541   enable1_q/QN                     0      enable 1 set from the stage already set
   87215.575   u_gate1/B                        1      90 Hz gate open
   87217.532   u_combine/Y                      1      a 90 Hz high phase passes
   87218.486   enable0_q/QN                     0      enable 0 set: both gates open
   87218.510   u_gate0/B                        1
   87219.777   u_combine/Y                      0      pix_90 falls at gate 1
   87219.920   u_combine/Y                      1      pix_120 rises at gate 0: low phase 0.1427 ns
   87220.024   enable1_q/QN                     1      enable 1 cleared
   87220.057   u_gate1/B                        0
   87221.603   u_combine/Y                      0      regular 120 Hz period again
   ==========  ===============================  =====  =========================================

Every enable changed while its own clock was low, and no timing check
tripped. Each first stage is coupled to the other side's second stage
only, so a select turned back after pix_90's first falling edge let enable 0
start while enable 1 was on its way: both were high from 87218.486 to
87220.024 ns.

4.2 Class
---------

The switch harness gained a case that changes only the reset's placement:
the joint reset 0.5 to 4.0 ns after pix_90's first falling edge after the
stop, in eight rounds (``ring_pixel_reset_in_sync``). On the RTL without
delays it gives a 0.3250 ns low phase on release 1.0's, ECO 1's, ECO 2's and
ECO 3's RTL alike (run W4), so the cause is in the design, not in the
layout, the annotation or the simulator. The released round
``ring_pixel_reset_in_switch`` places the reset 2.0 to 3.4 ns after the
stop, and in G4 its second round fell after pix_90's first falling edge,
which the other layouts' rounds did not.

4.3 Reach
---------

No timing margin protects a layout, because the window is the whole pix_90
period between its first and second falling edges after the stop. The new
case gave the shortest low phases below with delays (run W5 for G4, run
S15 for the released layouts), so every released layout reaches the runt.

.. table:: Shortest mux output low phase of the case in the synchronizer

   ===============  ==========================  ==========================
   Layout           SS (ns)                     FF (ns)
   ===============  ==========================  ==========================
   Release 1.0      0.3143                      0.3222
   ECO 1            0.3279                      0.3268
   ECO 2            0.3279                      0.3268
   ECO 3            0.3279                      0.3268
   G3 (released)    0.3296                      0.3270
   G4               0.2947 (and 0.4647)         not run
   ===============  ==========================  ==========================

5 Core copy of the pixel set at a reset
========================================

5.1 Trace
---------

The violations of ECO 3's FF run and of the grade's SS run both come in the
second round of the joint ring and pixel reset. The core's frame control
copies the pixel set through a clock gate enabled by its frame-start
condition. The reset ports fell at 75311.680 ns in both runs.

.. table:: Copy of the pixel set in a reset (run W7)

   ===============================  ======================  ======================
   Event                            ECO 3, FF               Grade, SS
   ===============================  ======================  ======================
   Copy gate enable rises           75313.788               75313.811
   Pixel register edge              75327.632 (QN of        75327.770 (CLK of
                                    pix_config[227])        pix_config[74])
   Set bit at the core register     75327.649,              75327.849,
                                    frame_height[11]/D      frame_sched_base[2]/D
   Core edge that captures it       75327.658 (setup        75327.846 (hold
                                    12.4 ps, short 3.6 ps)  4.3 ps, short 1.2 ps)
   Register output                  X, then the default at  X, then the default at
                                    the next edge           the next edge
   Copy gate enable falls           75328.792               75329.984
   ===============================  ======================  ======================

The enable did not come from a frame start. The core's copy of the pixel
reset cleared the frame-start state two core cycles after the ports fell,
so the seen copy of the frame toggle fell while the synchronized toggle
still held the pixel domain's 1, and the frame before counted as done. The
gate then copied the set every core cycle until the pixel domain's cleared
toggle arrived through its synchronizer, about 15 ns later. In that time
the pixel domain's reset returned the set to its defaults, and one of its
edges fell within a core register's setup or hold window.

5.2 What the core does with it
------------------------------

The switch harness now checks the ports after the first reset: no unknown
AXI VALID or READY, no unknown request field or write-back beat while
VALID is high, every request inside the two state buffers, no unknown
pixel output or VSYNC, no unknown ring output, and STATUS 00 after the
reset cases (item ``port_values``). With ``+inject_set=unknown`` or
``=random`` every copy taken in a reset is replaced in the RTL, and the
harness counts the AXI transfers and output pixels from each such copy to
the next frame start (``make switch-sim-inject``).

.. table:: Pixel set replaced in a reset, on the grade's RTL (run W6)

   ============  ======  ========  =====================  ======  ===================
   Replacement   Copies  Replaced  AXI transfers, pixels  Faults  Frames as model
   ============  ======  ========  =====================  ======  ===================
   none          81      0         0, 0                   0       5120 of 5120
   unknown       81      81        0, 0                   0       5120 of 5120
   random        81      81        0, 0                   0       5120 of 5120
   at a start    6       1         -                      512     1216 of 5120
   ============  ======  ========  =====================  ======  ===================

The last row is the deliberate fault (``make switch-sim-inject-bad``): the
set replaced at the third real frame start, which the item must reject, and
does, first on pixel output data at 38171.8 ns. The annotated runs, whose
violating registers turn unknown, gave no port fault either. The core does
not act on the value: no transfer and no pixel follow before the next
frame start copies the set again, and that frame's state validity starts
from the reset. The design is therefore not at fault. The crossing reason
``u_pixel_in.pix_config`` to ``u_frame.*`` in every configuration now
states the copy in a reset and names this run. The timing checks of those
registers still fail in the annotated runs, and stay listed.

6 Fix: the mux hand-over
========================

6.1 Change and review
---------------------

The patch ``eco/mux_handover.patch`` is applied after ECO 3's three
patches. Each side of the mux samples the select once
(``select_seen*_q``), and tells the other side through one register
(``busy*_q``) that its enable is set or on its way. Each first stage waits
for the other side's busy to be low, and each second stage holds its enable
off while the other side is busy, which ends the one race left where both
first stages set together. The busy crossings are bounded at 500 ps in
``constraints/pixel_mux.sdc``, well within the 1.122 ns between the two
periods that the hold-off needs.

The change was reviewed three times before its patch (review table,
section 7). The first plan coupled each first stage to both of the other
side's stages through one gate; the review showed a glitch of that gate
catching a pix_120 edge (MX-1) and a race of the two first stages (MX-2). The
second plan's busy registers closed both, and its review found the select
sampled in two registers per side (MX-4). The third plan, built here,
registers the select once per side.

In a joint reset during a switch, the input that has set its enable now
finishes one period before the mux returns to 120 Hz. Every phase is then
as long as the steady clock's and the switch stays within its limit, and
the harness item
``resets_direct``, which asks for no whole period at the other rate, fails
on the fourth ECO and is listed.

6.2 ECO stage
-------------

``flow/eco_mux_handover.tcl`` runs on the base's final database with the
patched RTL's synthesized netlist. It adds the four new registers
(``select_seen*_q`` and ``busy*_q``) with synthesis's master on the enable
registers' clock nets, copies the next states of the mux's eight registers
from the synthesized netlist, once for cells that two of them share (12
cells on the 1.0 GHz layout, 14 on the grade's), and sweeps the five cells
of the old logic. Standing cells are locked for the legalization, and only
the nets whose pins changed are routed again.

In the first stage (runs E9 and G6, signed off in run S15) the new cells
were legalized beside the enable registers, under standing M2 wires. The
router's first pass ended with two M2 spacing violations, and it cleared
them by moving standing wires: two nets on the 1.0 GHz layout
(``_011313_``, ``_046634_``) and one on the grade's (``_012256_``). Each
configuration then missed its goal on nets routed again, which the plan
sets from the nets whose pins change.

.. code-block:: text

   S15 whewellite_rtc_eco4       fail nets_rerouted: 35 (at most 33)
   S15 whewellite_rtc_1050_eco4  fail nets_rerouted: 36 (at most 35)

Holding every standing wire fixed (run E10) left four M2 violations after
22 rounds (two end-of-line keep-outs, one end-of-line spacing, one short),
so the cells had to move, not the wires. The stage now puts the new cells
in the nearest stack of four rows that holds no standing cell and no wire
or via on M1 or M2, two sites apart: 11.6 um from the enable registers on
the 1.0 GHz layout and 6.6 um on the grade's. The router's first pass then
has no violation and no standing wire moves (runs E11 and G7).

.. table:: ECO stage changes, by sign-off's frozen check

   ===============  =====  =====  =======  =====  ===========  ===
   Layout           Run    Added  Removed  Moved  Nets (goal)  DRC
   ===============  =====  =====  =======  =====  ===========  ===
   ECO 4 (1.0 GHz)  E9     16     5        0      35 (33)      0
   ECO 4 (1.0 GHz)  E11    16     5        0      33 (33)      0
   Grade ECO 4      G6     18     5        0      36 (35)      0
   Grade ECO 4      G7     18     5        0      35 (35)      0
   ===============  =====  =====  =======  =====  ===========  ===

6.3 Before and after
--------------------

The table below sets each ECO 4 against its base, from run S16 (clean
``make signoff`` with ``--record``). The shortest low phase of the
case in the synchronizer is the runt where one occurs. The mux phase is
the shortest over the whole annotated run, and its shortfall against
1.684 ns is the clock cells' duty-cycle distortion, which ECO 4 does not
touch.

.. table:: ECO 4 against its base (run S16)

   ======================================  ==============  ==============  ==============  ==============
   Figure                                  ECO 3           ECO 4           Grade (G3)      Grade ECO 4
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

The violations that remain in the bases are those at the core's copy of
the pixel set (section 5). ECO 4's layouts have none, and the grade ECO 4's
SS run had one in run G7, a hold check at ``select_seen1_q``: that
register samples the select from the core domain and is a first stage of
its crossing, which the SDF writer had missed, because it named first
stages by ``_sync`` alone. Its checks are now left out as every first
stage's are.

6.4 Switch phase
----------------

With the bench's AXI memory clocked as the interconnect is, G4's driver of
the 120 Hz gate's enable (NAND2x2 LVT) loses no frame, and its runt is the
mux's, which ECO 4 removes. Its shortest annotated phase at SS, 1.6833 ns,
is still 0.1 ps short of release 1.3's 1.6834 ns and short of 1.684 ns.
Neither cause found here bears on the clock cells' duty-cycle distortion,
so no fourth attempt at it was made, and the grade keeps its driver. ECO 4
changed the loads on the enable registers' outputs, which drive the gates,
and the shortest phase moved with them to 1.6837 ns at SS on the 1.0 GHz
layout and 1.6825 ns on the grade's (run S16).

7 Not checked
=============

- No metastability failure rate was computed for the mux's new crossings.
- The reviews' timed models are behavioural, with modelled clock-to-output
  and skew. The layouts' own delays were simulated only through the
  annotated switch runs.
- G4's and G5's layouts were not signed off; only their parasitics were
  extracted.
- The annotated SS runs of release 1.0 and ECO 1 report 12 setup
  violations at the ring node's pixel-domain clock gates, at
  ``u_sampler.rows_ok`` and at ``u_frame.credit_ok``, between 88.2 and
  90.5 us, in the part of the run that holds the joint reset cases. They
  were not traced. Neither layout is handed off.
- The clear area for ECO 4's new cells is searched within 40 um of the
  enable registers. A layout with no such area would stop the stage, and
  the search does not weigh the busy crossings' timing, which the
  hand-over check measures afterwards.
