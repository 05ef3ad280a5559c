.. ---------------------------------------------------------------------------
.. eco2.rst  ECO 2, ring reset rule and held reset synchronizers
.. ---------------------------------------------------------------------------

=======================================================
ECO 2: ring reset rule and held reset synchronizers
=======================================================

1 Cause
=======

Release 1.1 failed the bench's resets run on its RTL. After a ring reset
alone the ring node sent the register file's defaults to the core and pixel
domains, so the next frame ran with OUT_DELAY 64 and ENABLE 0 instead of the
committed 48 and 1 (387 errors), and in 90 Hz video the refresh select
returned to 120 Hz in the next blank. The specification keeps the domains on
the set that they hold until the next COMMIT (review table, CR-3).

A second fault was found by a script written for this ECO
(``scripts/reset_reach.tcl``, ``make reset-reach``). Each reset synchronizer
clears asynchronously, while the registers behind it reset synchronously, so
a reset that falls just before a clock edge reaches D pins and clock gate
enables in mid-cycle. The script lists, for each synchronizer output, the
registers, clock gate enables and macro inputs that it reaches through logic
within one cycle, with the value that the reset forces on each, and classes
each register group by reading the RTL (``tests/cases/reset_reach/classes.txt``)
as cleared by the same reset, discarded after it, or kept across it. On ECO
1's final netlist it found 68 kept groups reached (review table, CR-5).

.. table:: Kept state reached by a reset's fall on ECO 1's netlist

   ===================================  ====================================  ======
   Reset (domain)                       Kept state                            Groups
   ===================================  ====================================  ======
   core, pixel or ring reset (core)     table macros' input registers and     45
                                        clock gates (tables never reset)
   pixel reset (core)                   AXI master: AR request, read and      9
                                        write counts, write buffer entries
   core, pixel or ring reset (pixel)    the pixel set's clock gate            3
   ring reset (pixel)                   output delay line marks and blank     3
                                        count
   core or pixel reset (ring)           pending COMMIT, committed set's       8
                                        clock gate, STATUS
   ===================================  ====================================  ======

The setup violation at ``u_sampler.u_init_gate`` that the annotated SS
switch runs reported at a pixel reset's fall (run S8) is such a path; the
sampler's gate is cleared by the same reset and is not in the table.

2 Review and plan
=================

The planned change was reviewed before its patch, from the requirements, the
specification's clock and reset sections and the planned RTL, by working
the cases of the ECO's brief edge by edge and in short simulations of the
changed units (review table, section 5). A first plan gave each unit a
registered copy of its reset where kept state used it. Its review found
that STATUS, masked one ring edge longer, lost an AXI write error flagged
just after a pixel reset (RR-1), and its netlist change would have touched
about 660 cells in four units. It was replaced by the plan below, whose
review found RR-2 to RR-6.

- Each reset synchronizer bit gains a register that holds its output until
  the next edge of its clock (``rtc_sync``): the output is the OR of the last
  stage and that register. The logic behind it takes a reset's fall only at
  an edge, and the release is as before.
- The ring node sends no set after a ring reset, and after a core or pixel
  reset alone only a set that was still open (``rtc_ring_node``).
- The minimum reset length is 60 ns, because at 40 ns the ring's end of a
  crossing could clear only as the other end left reset (RR-2).
- The specification defines a domain's reset from its second edge after the
  input falls, which covers the ports' first cycle (RR-3), and states the
  outcomes of a COMMIT around a ring reset.

3 The ECO
=========

The RTL change is ``eco/ring_reset.patch``, which make applies after ECO 1's
patch to a copy of the RTL. The copy is synthesized again as the reference
of equivalence. The ECO stage ``flow/eco_ring_reset.tcl`` runs on ECO 1's
final database and takes its cells from that synthesized netlist by query.

- For each of the ten synchronizer bits it adds the register that synthesis
  names ``held_q``, with the master synthesis gives it, on the clock leaf of
  the bit's last stage, and the inverter that synthesis puts ahead of it.
  The last stage's single load takes the AND of the stage's and the held
  register's inverted outputs (synthesis merges that AND into the gates that
  follow; the ECO keeps those gates).
- It copies the commit send register's next-state logic from the synthesized
  netlist, 17 cells back to registers and input port buffers, connects the
  register to it and sweeps the old logic that then drives nothing.
- New cells start at their anchor and are legalized with every standing
  cell locked. Nets whose pins changed lose their wires and are routed
  again. The layout is filled, and ECO 1's final, GDS and hand-off stages
  run unchanged on the result.

No register is added to a scan chain: the held registers belong to the
synchronizers, which stay off the chains and are bypassed by ``scan_mode``.
The chains and their lengths are release 1.0's.

.. table:: ECO figures (sign-off frozen check)

   ========================  ======  ======  ======  ==================================================
   Figure                    Plan    E3      E4      Cells or nets
   ========================  ======  ======  ======  ==================================================
   Cells added               47      47      47      10 held registers, 10 inverters, 10 AND gates,
                                                     17 cells of the commit send logic
   Cells removed             2       2       2       the two gates that fed only the commit send
                                                     register
   Cells resized             0       0       0
   Cells moved               0       0       0
   Nets routed again         73, 75  75      75      see below
   ========================  ======  ======  ======  ==================================================

Run E3, the ECO's first sign-off, missed the goal on nets routed again, 75
against 73. The plan had counted the nets whose pins changed but not the two
nets removed with the old cells, which the frozen check counts too. E3 also
failed the electrical check's port buffers: the copied logic took the reset
ports and ``scan_mode`` from their pins, ahead of the flow's input buffers.
The stage now takes each port after its buffer, which moved four nets from
the ports to the buffers' outputs, and counts removed nets. The plan of that
second version, set before its sign-off E4, counts 75: the 30 nets of the
held registers, the 10 last-stage outputs, 5 clock leaves, 17 nets inside
the copied logic, 4 register outputs and 3 old nets that it joins, the 4
port buffers' outputs, and the 2 removed nets.

4 Before and after
==================

The table below compares ECO 2's sign-off with ECO 1's, both from run S10
(``make signoff`` from a clean build, commit c812502), with ECO 2's mutants
from run S11, after the bench gained tests for the survivors of S10.

.. table:: ECO 1 and ECO 2 (runs S10 and S11)

   ==================================  ====================  ====================
   Figure                              ECO 1 (S10)           ECO 2 (S10, S11)
   ==================================  ====================  ====================
   Verdict                             OPEN                  FAIL (S10), PASS (S11)
   Bench                               resets run fails      12 of 12 runs pass
                                       (7605 errors)
   Gate-level runs                     resets fails          24 of 24 pass
   Line / branch coverage              not measured          98.7% / 98.1% (S11)
   Mutants, all / control              not measured          80% / 100% (S10),
                                                             90% / 100% (S11)
   Setup slack, SS                     +26.3 ps              +26.3 ps
   Hold slack, FF                      +1.4 ps               +1.4 ps
   Equivalence                         with ECO 1's RTL      with both patches'
                                                             RTL synthesized again
   Frozen check, goals                 7 of 7, 7 of 7        7 of 7, 7 of 7
   Pixel skew / insertion, func120     12.0 / 330.9 ps       12.1 / 331.0 ps
   Pixel skew / insertion, func90      12.0 / 322.7 ps       12.1 / 322.8 ps
   Kept groups reached by a reset's    68                    0
   fall (make reset-reach)
   Static drop, TT                     1.68%                 1.68%
   Power, workload                     58.1 mW               58.1 mW
   Cells, final                        51,245                51,290
   ==================================  ====================  ====================

The switch simulation passes on the RTL and the zero-delay netlists of both
patches. The annotated runs of ECO 2's netlist with its own parasitics give
the same mux phases as ECO 1's (1.6834 ns at SS, 1.6838 ns at FF), and their
SS run has no timing check violation, where run S8 reported one at the
sampler's clock gate when a pixel reset fell during a switch. Their FF runs,
and those of the two older layouts in S10, report setup or hold violations at
the core's copy of the pixel set while a ring and a pixel reset act together
in a switch; the copy is taken again at the next frame start and the frames
that follow match the model. The reset registers' own checks are left out of
these runs, because their data is cleared in mid-cycle (section 6).

5 Pixel clock mux enables
=========================

ECO 1's NAND2 gates have no timing check in the sign-off modes, because
case analysis holds their enable registers. ``make mux-enable-timing`` times
them with the enable registers free and both pixel clocks through the mux,
from the final netlist and parasitics, at SS and FF. The timer infers a
clock gating check at each gate's enable: setup to the next rising edge and
hold after the falling edge that launches the enable. The ECO does not touch
these cells, and ECO 1 and ECO 2 read the same to 0.2 ps.

.. table:: Gate enable checks, ECO 2 (ps)

   ==============  ======  ======  ======  ======
   Gate            Setup   Hold    Setup   Hold
                   SS      SS      FF      FF
   ==============  ======  ======  ======  ======
   u_gate0 (120)   1224.5  287.1   1399.3  143.8
   u_gate1 (90)    1739.7  307.5   1923.8  152.0
   ==============  ======  ======  ======  ======

The FF hold of gate 0 is the 152 ps that release 1.1 reasoned, less the
8 ps hold uncertainty. The margin comes mostly from the enable registers'
place on the tree, 8 buffers below the branch that feeds the gates, and no
constraint protects it if the tree is rebuilt. The script fails on a
netlist with gate 0's enable open and on one with its register on the
rising edge (``make mux-enable-timing-bad``).

6 Not checked or open
=====================

- The held register samples a chain that clears asynchronously and can go
  metastable. It has the rest of a core cycle to resolve, as the
  synchronizers' second stage has; this was reasoned, not simulated (RR-4).
- In the first cycle after a reset falls, a ring byte is still accepted and
  AXI VALID can rise. The specification puts the reset's start at the second
  edge, and the AXI rule that VALID is low throughout ARESETn is met only
  from that edge (RR-3).
- The reset reach script classes register groups by reading the RTL; a
  wrong class would hide a fault. It traces one cycle of logic in the
  functional modes only.
- A set may be sent again after a core or pixel reset alone with the
  handshake closed (RR-5), which the specification now allows.
- Three mutants of ECO 2's draw survive in run S11 (a window bank's read
  register stuck at 1, the encoder loop's clock gate enable stuck at 1, one
  bit of a decoder subtraction whose only use is its sign). By reading the
  RTL and in runs, each leaves every output unchanged. Run S10 caught 24 of
  30; the bench then gained a STATUS check after a frame abandoned by a core
  reset, a COMMIT copied just before a core reset at four phases, and the
  pixel tree on scan_clk in scan_mode, which caught three more.
- Release 1.0's and ECO 1's configurations were signed off in run S10 with
  the bench before those three tests. Their resets run fails either way.
- The FF annotated runs' misses at the core's copy of the pixel set during
  a joint reset (section 4) were explained by reading the RTL, not by a run
  apart.
