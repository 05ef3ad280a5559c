.. ---------------------------------------------------------------------------
.. switch_sdf.rst  Refresh switch on the final netlist with delays
.. ---------------------------------------------------------------------------

==============================================
Refresh switch with back-annotated delays
==============================================

1 Runs
======

The switch simulation ran on the final netlist of S3 with the delays of the
sign-off, so that the race in the glitch-free mux's enable path can show. The
layout tool wrote one SDF per corner from the routed netlist and the
sign-off's parasitics, each in a session of its own with that corner's
Liberty (``flow/write_sdf.tcl``). SS is simulated at the maximum of each
triple and FF at the minimum. Timing checks are on, and a violation turns the
cell's output to X. The scenario is that of the zero-delay run. The clock
switches from 120 Hz to 90 Hz after frame 1 and back after frame 3, each
time in vertical blank and followed by a blank of 36 periods of the new
clock, and then 24 times more without frames at drifting clock phases. Five
reduced frames of 64 x 16 pixels are matched against the reference model.

The targets are ``make switch-sim-sdf`` (both corners), ``switch-sim-sdf-SS``,
``switch-sim-sdf-FF`` and ``switch-sim-sdf-bad``, and ``make sim-checks`` runs
them. Their netlist and SPEF default to the files of ``make signoff``
(``build/whewellite_rtc/final.v`` and
``build/signoff/whewellite_rtc/parasitics/SS.spef`` and ``FF.spef``). The
runs below took the netlist and SPEF of the S3 snapshot through
``NETLIST``, ``SDF_SPEF_SS`` and ``SDF_SPEF_FF``.

2 Results
=========

The table below gives the shortest phases at the mux output
(``u_clocks.u_pix_gfmux.u_combine``) for each run. "Steady" counts the whole
periods at one rate, and "at switches" the 26 irregular periods in which the
mux changes over. The verdict is that of the 1.684 ns limit.

.. table:: Phases at the mux output (ns)

   ================  ===============  ===============  ===============  ===============  ========
   Run               Whole run        Steady 120 Hz    Steady 90 Hz     At switches      Verdict
                     high / low       high / low       high / low       high / low
   ================  ===============  ===============  ===============  ===============  ========
   RTL               1.684 / 1.684    1.684 / 1.684    2.244 / 2.245    1.684 / 6.203    pass
   Netlist, no SDF   1.684 / 1.684    1.684 / 1.684    2.244 / 2.245    1.684 / 6.203    pass
   Netlist, SS max   1.693 / 1.671    1.693 / 1.671    2.251 / 2.233    1.697 / 6.196    fail
   Netlist, FF min   1.685 / 1.680    1.685 / 1.680    2.247 / 2.239    1.688 / 6.201    fail
   ================  ===============  ===============  ===============  ===============  ========

Both annotated runs fail the requirement as written, a shortest phase of
1.684 ns, and by the same amount at a steady clock as over the whole run.
The path from the pix_120 port through the test mux, the clock gate and the
OR cell turns the 50% input into a low phase of 1.671 ns at SS and 1.680 ns
at FF, measured from the first period on. No switch shortens a phase beyond
the steady clock's. The shortest high phase at a switch is 1.697 ns (SS) and
1.688 ns (FF), and the low phase there is the long gap of the changeover.
The run output says so in the item itself:

.. code-block:: text

   FAIL mux_phases: shortest high 1.693 ns, low 1.671 ns over 36295 edges, limit 1.684 ns, 14934 short
   phases, the first ending at 39.255 ns; the steady clock is as short, so the shortfall is the cells'
   duty-cycle distortion, not the switch
   PASS steady_phases: 120 Hz high 1.693 ns, low 1.671 ns over 14934 periods, 90 Hz high 2.251 ns, low
   2.233 ns over 3187 periods
   PASS switch_phases: shortest high 1.697 ns, low 6.196 ns over 26 irregular periods, against the
   steady clock's high 1.693 ns and low 1.671 ns

Every other item passed at both corners, as the table below shows.

.. table:: Other items of the annotated runs

   ==============================  ==================================  ==================================
   Item                            SS, maximum                         FF, minimum
   ==============================  ==================================  ==================================
   Switch points                   90 Hz after 1024 pairs, 120 Hz      the same, longest period
                                   after 2048, longest period          12.524 ns
                                   12.525 ns
   Switches without frames         24 of 24                            24 of 24
   Frames against the model        2560 of 2560 pairs, 5120 of 5120    the same
                                   pixels, 0 video errors
   STATUS                          00, no ingress overflow, no         the same
                                   egress underflow
   State and ring                  320 beats written, 256 read,        the same
                                   0 errors
   Annotation                      complete                            complete
   Timing-check violations         0                                   0
   ==============================  ==================================  ==================================

3 Timing checks and the bench
=============================

The first annotated runs kept every check and left notifiers quiet. They
reported the violations below. Those on the synchronizer first stages are
expected, because their data comes from another clock. Those on
``u_pixel_in.data_q`` came at switches without frames, near 55.4 us and
58.3 us at SS and near 58 us at FF. The bench's source follows the clock
that it believes selected, so for a few periods of a switch it changed its
blank filler on the edges of a clock that the block no longer ran on. The
one on ``u_window.slot_stale[0]`` came at 1.774 ns, 5 ps before a clock
edge, while the resets asserted at the start of the clocks were still
reaching the registers.

The fix took three steps. The SDF leaves out the checks of the 51
synchronizer first stages (section 4), so that these keep the cell models'
zero limits and never trip. The annotated runs hold the source's blank data from each COMMIT
that switches until the mux passes the new rate (``+hold_blank_data``), and
assert the resets 20 ns before the clocks start (``+reset_before_clocks``).
The RTL and zero-delay runs keep their stimulus. The annotated runs then let
every other violation drive its notifier, and ``sim/run.sh`` fails a run
with any row in its violation report. The table below gives the counts.

.. table:: Timing-check violations before and after

   ==============================  ============  ============  ============  ============
   Instances                       SS before     FF before     SS after      FF after
   ==============================  ============  ============  ============  ============
   Gray pointer first stages       204           133           left out      left out
   ``u_frame.u_frame_sync``        2             0             left out      left out
   ``u_pixel_in.data_q``           113           57            0             0
   ``u_window.slot_stale[0]``      1             0             0             0
   Total                           320           190           0             0
   ==============================  ============  ============  ============  ============

4 Checks left out
=================

A synchronizer register carries ``_sync`` in its name. The SDF writer takes
as first stage each such register whose D input has no other such register
behind it, and ``sim/sdf_without_checks.sh`` leaves their timing checks out
of the SDF and refuses a list entry that it cannot find. The 51 instances
are listed in the table below, and each run writes them to
``sim/sdf/SS_first_stages.txt`` and ``FF_first_stages.txt`` in its build
folder. Their delays stay annotated.

.. table:: Synchronizer first stages without checks

   ===================================================  =====  ====================================
   Instances                                            Count  Data from
   ===================================================  =====  ====================================
   ``u_clocks.u_pix_gfmux.enable0_sync_q``,             2      the other clock's enable and the
   ``enable1_sync_q``                                          refresh select
   ``u_clocks.u_core_reset_sync``, bits 0 to 2,         3      the reset ports, released at any
   ``stage_q[0]``                                              time
   ``u_clocks.u_pixel_reset_sync``, bits 0 to 3,        4      the reset ports
   ``stage_q[0]``
   ``u_clocks.u_ring_reset_sync``, bits 0 to 2,         3      the reset ports
   ``stage_q[0]``
   ``u_ingress`` and ``u_egress``,                      28     the other side's Gray pointer
   ``u_read_gray_sync`` and ``u_write_gray_sync``,
   ``stage_q[0]`` to ``[6]``
   ``u_ring.u_event_sync``, ``stage_q[0]`` to ``[5]``   6      event toggles of the core and pixel
                                                               domains
   ``u_frame.u_frame_sync``, ``stage_q[0]``             1      the pixel domain's frame toggle
   ``u_pixel_in.u_commit_req_sync``, ``stage_q[0]``     1      the ring's COMMIT toggle
   ``u_ring.u_commit_ack_sync``, ``stage_q[0]``         1      the pixel domain's acknowledge
   ``u_ring.u_table_ack_sync``, ``stage_q[0]``          1      the core's table acknowledge
   ``u_tables.u_request_sync``, ``stage_q[0]``          1      the ring's table request
   ===================================================  =====  ====================================

5 SRAM timing
=============

The SRAM models in ``tb/models`` have no specify block and are unchanged.
The simulator times each of the nine macro instances at its pins from the
SDF's rows, which carry the Liberty views' 218 ps from clock to read data and
their 50 ps setup and hold. All 1024 read-data paths and 2511 checks of the
macros were applied in both runs. A violation at a macro's pins is reported
and fails the run but drives no X. The views are typical only, so the SRAM
figures are the same at SS and FF and are estimates.

6 Deliberate fault
==================

``make switch-sim-sdf-bad`` ties the cross-coupled enable input of each of
the mux's first enable stages to 1 in a copy of the final netlist
(``tests/cases/switch_sdf_bad/uncouple_mux.py``), writes its SDF at SS with
the same SPEF and runs the annotated simulation. Both enables can then be on
at once. The SDF also gets one cell that the netlist lacks, so that the
annotation check is seen to refuse an incomplete annotation. The run failed
on the three items that the case expects, and on the timing checks:

.. code-block:: text

   rejected: mux_phases: shortest high 1.693 ns, low 0.043 ns over 33957 edges, limit 1.684 ns,
   14325 short phases, the first ending at 32.519 ns, 100 changes to X after the start
   rejected: switch_phases: shortest high 1.697 ns, low 0.043 ns over 16 irregular periods,
   against the steady clock's high 1.693 ns and low 1.671 ns
   rejected: annotation: the SDF did not apply in full, see .../sim/switch_sdf_bad/switch_sim.log
   rejected: timing_checks: 249 violations, see .../sim/switch_sdf_bad/checks.tsv
   PASS switch-sim-sdf-bad: switch_sim rejected tests/cases/switch_sdf_bad

The violations are pulse-width checks on 249 registers and clock gates, 215
of them in the pixel output unit, from 59.77 us on. The bench stops a run once the mux output has turned
X 100 times, here at 60.5 us, because nothing after that is meaningful.

7 Final layout (run S6)
=======================

The annotated runs were repeated on the final netlist of run S6 by
``make signoff`` (target ``sim-checks-sdf``), with the sign-off's parasitics
of that run. The simulator left 6 of the 43 wires into the outputs that tie
cells drive constant (the AXI profile's fixed fields) unapplied, so the SDF
writer now lists those outputs and their wire rows are left out; every other
row applied. The results match those of S3 to within 2 ps.

.. table:: Phases at the mux output, run S6 (ns)

   ================  ===============  ===============  ===============  ===============  ========
   Run               Whole run        Steady 120 Hz    Steady 90 Hz     At switches      Verdict
                     high / low       high / low       high / low       high / low
   ================  ===============  ===============  ===============  ===============  ========
   RTL               1.684 / 1.684    1.684 / 1.684    2.244 / 2.245    1.684 / 6.203    pass
   Netlist, no SDF   1.684 / 1.684    1.684 / 1.684    2.244 / 2.245    1.684 / 6.203    pass
   Netlist, SS max   1.695 / 1.669    1.695 / 1.669    2.251 / 2.234    1.699 / 6.194    fail
   Netlist, FF min   1.687 / 1.679    1.687 / 1.679    2.246 / 2.240    1.689 / 6.201    fail
   ================  ===============  ===============  ===============  ===============  ========

At both corners the frames matched the model (2560 of 2560 pairs), STATUS
read 00 with no ingress overflow or egress underflow, the annotation was
complete and no timing check was violated. The deliberate fault was rejected
again.

Timing of the same layout (no derates, flow extraction) puts the duty-cycle
distortion at the mux output at 13.8 ps at SS and 5.0 ps at FF, the falling
edge later than the rising one: 2.5 ps from the port's clock buffer, 5.9 ps
from the test mux, 1.0 ps from the clock gate and 4.7 ps from the OR cell at
SS. Each of nine single cell swaps on that path (other drive strengths and
threshold flavours of the OR cell, the test mux and the gate) left it
between 11.8 and 17.8 ps at SS. Every cell of the path delays its falling
output more than its rising one, so no choice among them meets a limit that
needs zero distortion; the miss stays in the pending list.

8 Run times
===========

The times below are wall times on 4 threads for the S3 netlist.

.. table:: Run times

   ==========================================  ========
   Step                                        Time
   ==========================================  ========
   SDF of one corner, with the checks removed  5 s
   Annotated run at SS                         44 s
   Annotated run at FF                         46 s
   Deliberate fault, SDF and run               60 s
   ``make sim-checks``, all ten targets        2 min 46 s
   ==========================================  ========

9 Not checked
=============

- The sign-off's SS, TT and FF parasitics are one extraction, so the two
  corners differ by their cell libraries alone. The 5% and 10% timing
  derates of the constraints are not in the SDF.
- The layout tool reports 162 drivers without parasitics. 56 drive nothing
  (unused SRAM outputs and ID inputs). The other 106 are full-adder carry
  outputs whose wires it did not take from the SPEF, so they are timed as
  lumped loads. The largest product of total resistance and capacitance of
  any carry wire in the SPEF is 0.35 ps.
- The simulator reported 12,386 pairs of negative setup and hold limits as
  infeasible at each corner and clamped 17 negative delays at FF. What it
  does with them was not examined.
- The reset synchronizers' second stages keep their checks. The bench
  releases the resets at one time only, so recovery and removal at a release
  near a clock edge were not exercised.
- Scan shift and the test clock muxes were not simulated with delays.
- Sections 2 to 6 used the S3 snapshot; section 7 the output of the whole
  sign-off run S6.
