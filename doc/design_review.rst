.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings against the plan and their cover
.. ---------------------------------------------------------------------------

=======================
Design Review Findings
=======================

1 Scope
=======

The plan was reviewed before any design work, from the requirements and the
plan alone. A second review of the plan followed, by reading only. Each
finding below gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Bench runs are named by their plusarg (``+test=NAME``).

2 First review
==============

The first review's findings are listed in the table below.

.. table:: First review

   =====  =================================================  ========  ====================================================  =========================================
   Id     Failing case                                       Severity  Fix                                                   Covered by
   =====  =================================================  ========  ====================================================  =========================================
   DR-1   The pipeline advanced only with a pixel in the     high      A valid bit per stage, bubbles when the ingress       bench workload and throughput: the last
          ingress FIFO, so the last pixels of every line               FIFO is empty, stalls only at the front; width a      pair of each line and frame leaves at the
          and frame froze in the stages and the frame's                multiple of 16 so each line ends on a whole block     delay; every state beat checked
          last blocks were never written
   DR-2   A registered AXI READY repeats or drops a          high      Forward register slices on AR, AW and W loading on    bench axi_ready (READY high, and toggling
          transfer                                                     raw READY or not VALID, with multiplexer enables      every cycle) with a protocol checker on
                                                                                                                             every channel; READY-to-enable paths in
                                                                                                                             each placed run's timing report
   DR-3   A FIFO pointer advanced one cycle before the       high      Each Gray pointer counts a write or read from the     tests/fifo unit bench at the empty and
          macro wrote, so the other side could read a                  edge at which the macro performs it                   full boundary at both clock ratios, with
          stale word                                                                                                         the faulty variant shown to fail; bench
                                                                                                                             fifo (OUT_DELAY 32 and 127)
   DR-4   Eight rows served y-3 to y+4, so the next row      high      Reach of three rows either side of the base row;      bench warp and axi_latency (read latency
          could only be fetched after the line ended and               the eighth slot takes the next line's row a whole     at the specification's bound)
          a large warp overflowed the ingress FIFO                     line ahead; the tolerated read latency is stated
   DR-5   A reset of one domain left the other end of its    high      Each reset is carried into every domain sharing a     bench resets and reset_sweep
          crossings live                                               crossing; both ends clear together
   DR-6   In shift mode the pixel mux followed its select,   high      scan_mode forces the mux to the 120 Hz branch; the    scan shift simulation (make scan-sim):
          a scan flop, and lost pixel clock pulses                     mux's flops are off the chains                        every chain flushed, pixel clock equal
                                                                                                                             to scan_clk on every cycle
   DR-7   A frame start between warp writes tore the warp;   medium    COMMIT applies the shadowed set as a whole; table     bench ring (COMMIT across a frame start
          table writes in mid-frame had no stated outcome              writes are live, with the outcome stated              with and without COMMIT; table reload in
                                                                                                                             mid-frame checked pixel by pixel)
   DR-8   A REFRESH write moved the pixel clock in           medium    A pixel-domain register loads the committed select    bench switch; switch simulation (make
          mid-frame                                                    only between frames                                   switch-sim) with the mux phase check, on
                                                                                                                             the RTL and on a netlist
   DR-9   Hold buffering exceeds the budget                  medium    6,000 cells budgeted; macro input registers beside    placed and routed runs report hold
                                                                       the pins on the macro's clock branch                  buffers by cause in runs/
   DR-10  The decoder estimate was short                     medium    Budget of 15,000 cells at L = 16 and 7,500 at         first synthesis cell count per unit in
                                                                       L = 8; synthesis sets BLOCK_PIXELS                    runs/
   DR-11  The cells key allows three times the planned       medium    Not adopted: the key is a ceiling against synthesis   placed cell count of every run in the
          netlist                                                      variation; the planned size is tracked separately     table of runs
   DR-12  The throughput figure measures the testbench's     medium    The workload figure counts only matched pixels over   bench workload and throughput
          clock                                                        active time; a separate run at 1000 Mpixel/s
                                                                       shows the core rate
   =====  =================================================  ========  ====================================================  =========================================

3 Second review
===============

The second review's cases are listed below with their outcome. Each changed
the specification before the RTL was written.

.. table:: Second review

   =====  =================================================  ========  ====================================================  =========================================
   Id     Failing case                                       Severity  Fix                                                   Covered by
   =====  =================================================  ========  ====================================================  =========================================
   SR-1   The window followed the output row, so a pure      high      The window's base row is the warped row at the        bench warp (vertical shift of ten rows)
          vertical shift of ten rows was clamped eight                 middle of each line; only positions beyond three
          rows away                                                    rows from it are clamped
   SR-2   A pixel reset alone cleared or stalled an AXI      high      The AXI master takes only the core reset; after a     bench resets (pixel reset with reads and
          master whose interconnect stayed live                        pixel reset it completes accepted writes, discards    writes open)
                                                                       old read data and waits until nothing is
                                                                       outstanding
   SR-3   A write stall of about 0.3 us filled the write     high      A full write buffer drops the frame's remaining       bench write_stall
          buffer, stalled the pixels and overflowed the                state beats and sets STATE_DROPPED; the next frame
          ingress FIFO                                                 uses its target; pixels never wait for writes
   SR-4   A COMMIT near frame start was taken by the core    high      The pixel domain alone takes a committed set,         bench ring and reset_sweep (COMMIT swept
          but not by the pixel domain, and a second COMMIT             between frames, and the core copies the pixel         across the frame start)
          could change the set while it was copied                     domain's set at the frame start; a second COMMIT
                                                                       waits for the acknowledgement
   SR-5   After a ring reset the block wrote state to        high      ENABLE, 0 after reset and set through COMMIT; while   bench disabled
          default addresses                                            0 pixels pass unchanged and no AXI request is made
   =====  =================================================  ========  ====================================================  =========================================

4 Changes after the review
==========================

Two changes to the plan's test and clock structure came from the layout
runs, one difference in reset behaviour was found by a bench check, one
change to the pixel clock mux came after release as a functional ECO, and a
reset hazard was found by a script before the second ECO. They
are listed below in the same form, with the run that showed the failing
case.

.. table:: Changes after the review

   =====  =================================================  ========  ====================================================  =========================================
   Id     Failing case                                       Severity  Fix                                                   Covered by
   =====  =================================================  ========  ====================================================  =========================================
   CR-1   Fourteen core chains, one pixel and one ring       medium    Chains allotted by register count: 13 core, 2         floorplan check (longest chain within
          chain left the pixel chain at 976 registers,                 pixel, 1 ring; the ring's 844 registers are the       10% of the mean); scan shift simulation
          26% over the mean of 777, so shift took 26%                  longest chain, 8.7% over the mean                     of every chain, run S4
          longer than equal chains would (run S3)
   CR-2   With the three trees balanced to 10 ps, the D      medium    The pixel tree is delayed 40 ps (SS) past core_clk    shift hold at sign-off; hold record by
          paths between domains in scan shift launched                 and the ring tree 40 ps past the pixel tree, in the   class, runs S3 and S4
          early and captured late: 346 hold misses at FF,              direction of most crossing paths; pixel insertion
          mended by 900 buffers (run S3)                               stays under 420 ps
   CR-3   The plan has the core and pixel domains reload     medium    ECO 2: the ring node sends no set after a ring        bench resets on the RTL and netlists of
          the register file's defaults at the next frame               reset, and after a core or pixel reset alone only     ECO 2: ring reset alone at 120 and 90
          start after a ring reset alone, and the                      a set that was still open. The committed set of       Hz, ring then pixel reset, ring with
          specification keeps their committed set. The                 the domains and the refresh select stay until the     pixel reset; release 1.0 and ECO 1 keep
          RTL sends the defaults again after every ring                next COMMIT                                           failing it (signoff/pending)
          reset, so the next frame runs on them (ENABLE 0,
          OUT_DELAY 64), and in 90 Hz video the refresh
          select returns to 120 Hz
   CR-4   The release's pixel clock path (AO22 test          medium    ECO 1: each pixel clock passes a NAND2 test select    scan shift through the new test select:
          select, clock gate, OR2 combine) delays the                  pair and a NAND2 gate and combine pair, so every      scan simulation of the ECO netlist,
          falling edge 14.6 ps more than the rising one                edge passes one cell of a pair rising and the other   every chain; switch at drifting clock
          at SS, so the annotated switch runs show a low               falling; sizes and flavours chosen from the timer's   phases: switch simulation, 24 switches
          phase of 1.669 ns against 1.684 ns (run S6)                  rise and fall delays at SS, TT and FF. The enables    without frames; reset during a switch:
                                                                       come from the falling-edge registers as before and    switch simulation, pixel reset alone and
                                                                       change only while the gated clock is low              ring with pixel reset, three rounds each;
                                                                                                                             all on RTL, zero-delay and annotated
                                                                                                                             netlists of run S8
   CR-5   Every reset synchronizer clears in mid-cycle,      high      ECO 2: each synchronizer bit holds its output with a  reset reach check (make reset-reach): no
          and the logic behind it resets synchronously.                register until the next edge, so the logic takes the  kept group reached on ECO 2's netlist,
          A fall just before an edge reaches kept state:               fall only at an edge; release timing is unchanged     68 on ECO 1's; bench and gate-level runs
          the pixel set's clock gate, the table macros'                                                                      of ECO 2
          inputs, the AXI master's open transfers across
          a pixel reset, the ring's pending COMMIT and
          STATUS (68 groups on ECO 1's netlist; seen as a
          setup miss at u_sampler.u_init_gate in run S8)
   =====  =================================================  ========  ====================================================  =========================================

5 Review of the reset change
============================

The change of ECO 2 (CR-3 and CR-5) was reviewed before its patch, from the
requirements, the specification's clock and reset sections and the planned
RTL, by working the reset cases through it edge by edge and in short
simulations of the changed units. A first plan gave each unit a registered
copy of its reset where kept state used it. It was replaced by the held
synchronizers after RR-1, and its other findings no longer apply. The faults
found in the plan that was built are RR-2 to RR-6.

.. table:: Review of the reset change

   =====  =================================================  ========  ====================================================  =========================================
   Id     Failing case                                       Severity  Fix                                                   Covered by
   =====  =================================================  ========  ====================================================  =========================================
   RR-1   First plan: STATUS is masked by the registered     medium    Plan replaced: the held synchronizers keep the        bench resets: AXI write error at a
          copy one ring edge longer, so an AXI write                   release's timing, so every mask ends where it did     pixel reset, fall at 8 ring phases
          error flagged just after a pixel reset ends is
          lost (12 to 24 of 40 release phases)
   RR-2   A 40 ns reset that falls just before a ring edge   high      Minimum reset length raised to 60 ns (specification,  bench resets: ring reset alone between
          clears the ring's end of the COMMIT and table                Resets), which keeps the cleared end visible before   frames, fall at 8 ring phases; every
          toggles only as the other end leaves reset, so               the other end leaves reset
          the pixel domain takes the defaults or the core                                                                    reset at 60 ns
          writes the held table word again (18 and 84 of
          244 phases)
   RR-3   In the first ring cycle of a ring reset a byte     medium    The specification defines a domain's reset from its   bench: ring_out_valid and VALID checked
          is still accepted and forwarded, and AXI VALID               second edge after the input falls, and the ports      from the second edge after each fall
          can rise in the first core cycle of rst_core_n               idle from that edge. VALID rising in the first
                                                                       cycle is outside AXI's reset rule and is listed
                                                                       in the integration notes
   RR-4   The held register samples a chain that clears      low       None. It has the rest of a core cycle (about 0.6 ns   reasoned; gate-level runs with random
          asynchronously, so it can go metastable and let              after its clock to output) to resolve, as the         start states
          the fall reach the logic late in the cycle                   synchronizers' own second stage has
   RR-5   After a pixel or core reset alone with the         low       None in the RTL. The specification allows the set     bench resets: COMMIT copied just
          handshake closed, the set is sent again in 27 of             to be sent and taken again with the same content      before a core reset, 4 phases
          160 phases
   RR-6   The pixel domain can take a pending set at its     low       None in the RTL. The specification states that a      bench resets: ring reset between a
          first edge after a ring reset falls                          set may still be taken at that edge and is            COMMIT's copy and its acknowledge
                                                                       abandoned after it
   =====  =================================================  ========  ====================================================  =========================================


6 Review of the macro clock gating
==================================

The change of ECO 3 was reviewed before its patch, from the sign-off power
breakdown of ECO 2, the planned RTL and the layout plan as first written, in
which each gate replaced the macro's leaf buffer alone. The review ran the
bench's twelve runs on the gated RTL with the macro accesses logged at each
macro's clock, the old and gated SRAM wrappers side by side in four-state and
two-state simulation, and the timer on ECO 2's netlist with the leaf buffers
replaced by gates of each master.

.. table:: Review of the macro clock gating

   =====  =================================================  ========  ====================================================  =========================================
   Id     Failing case                                       Severity  Fix                                                   Covered by
   =====  =================================================  ========  ====================================================  =========================================
   MG-1   A gate in place of the leaf buffer alone delays    high      The gate replaces the last two buffers of the         sign-off hold at FF in every mode; the
          the macro clock, by 2 ps at FF for the fastest               branch, which serve the macro pin alone, and its      ECO stage's table of slack and arrival
          LVT master and by about 49 ps for the ICGx1                  master is chosen by the timer to move the clock       at each macro
          that the wrapper names, so hold fails at the                 arrival least while every macro pin keeps its slack
          macro inputs (1.4 ps today at u_window.u_bank1)
   MG-2   The egress FIFO's enable shares were given         low       The plan gives the egress write at 24.3% of core_clk  power of ECO 3's sign-off
          swapped, so the saving read 17.9 instead of                  and the read at 81.8% of the pixel clock, and the
          19.1 mW                                                      saving as 19.1 mW
   MG-3   With the gate enables tied high the bench still    low       A power_mw goal of 40.0 mW in ECO 3's sign-off        goals of ECO 3's sign-off
          passes, so nothing checks that the gates save                configuration
          power
   MG-4   The frozen table must release the replaced         low       The frozen table lists the gates, the removed         frozen and equiv of ECO 3's sign-off
          buffers, and a gate enable taken at a scan                   buffers and the macros; each enable is the net on
          register's inverted output would invert it                   the macro's own enable pin
   =====  =================================================  ========  ====================================================  =========================================

Cases worked through without a fault: back-to-back, sparse and idle
accesses and a read just after a write to the same address; the first
cycles from unknown and from random states; each reset alone and together;
scan shift and capture; the gate enable's timing; the two-clock register
file; setup from the macro outputs and the macro's minimum period.

7 Review of the mux hand-over
=============================

The change of ECO 4 was reviewed before its patch, from the failing case
of the switch runs (SW-1), the current mux and each planned RTL, in three
rounds. The review built behavioural models of the mux with clock-to-output
delays and skews, drove them with random select reversals and joint resets
against both clocks, worked directed cases edge by edge, proved the
exclusion of the two enables with SymbiYosys without delays, and checked a
race model that lets a register take an old or new value where it samples
a change. Each check was seen to fail on the current mux or on a mutant.
The first plan was replaced after MX-1 and MX-2, the second after MX-4.
The plan that was built passed every run of the third round: no overlap, no
phase under 1.684 ns and no stuck output over 200 seeds in each timing
model, 13,616 edge-aligned reset pulses and all 256 start states, and the
timed formal model at 0.5 and 1.0 ns busy crossings.

.. table:: Review of the mux hand-over

   =====  =================================================  ========  ====================================================  =========================================
   Id     Failing case                                       Severity  Fix                                                   Covered by
   =====  =================================================  ========  ====================================================  =========================================
   SW-1   A joint ring and pixel reset turns the select      high      The mux hands its inputs over through a select and a  switch runs, case
          back after pix_90's first falling edge in a                  busy register each (ECO 4 and the speed grade's ECO   ring_pixel_reset_in_sync, on the RTL, the
          switch from 120 to 90 Hz: enable 1 is in its                 4)                                                    netlists and with delays
          first stage, enable 0's first stage sees enable 1
          low, and both enables rise; 0.3250 ns low phase
          on the RTL, 0.1427 ns on trial layout G4
   MX-1   First plan: each first stage took both stages of   high      Plan replaced: the other side is seen through one     review's timed random harness and
          the other side through one gate; at the second               busy register                                         directed case
          pix_90 fall enable1_sync_q falls 15 ps before
          enable1_q rises, and a pix_120 fall inside that
          glitch sets enable 0 (20/35 ps model: 0.588 ns
          low phase, 61 of 200 seeds)
   MX-2   Both first stages sample the turned-back select    medium    Each second stage holds its enable off while the      review's race model and directed case
          at nearly the same time, each before the other's             other side is busy
          change shows, and both set (overlap 2.257 ns at
          30 ps clock-to-output)
   MX-3   The crossings between the two halves were bounded  low       The busy crossings are held to 500 ps (constraints,   make mux-handover-timing
          only by one core period, which widens the windows            pixel mux)
          of MX-1 and MX-2
   MX-4   Second plan: the select was sampled in two         medium    The select is sampled once per side                   review's timed formal model with
          registers per side, the first stage and busy,                (select_seen*_q), feeding both                        metastable choices; directed case
          which a select pulse at a clock edge can set
          apart, so a side starts without telling the other
   MX-5   The hold-off works only while a busy change        low       500 ps bound; the two refresh periods must differ by  make mux-handover-timing: 338 ps slack at
          reaches the other side within T1 - T0 = 1.122 ns             more than it (integration notes)                      SS
   MX-6   A joint reset that turns a switch back may now     low       None: every phase stays whole and the switch within   switch item resets_handover from release
          let the new input finish one or two whole pix_90             its limit                                             1.6 (review finding SP-5); before it,
                                                                                                                             resets_direct failed and was listed
          periods, and pix_120 returns about one pix_90
          period later than before
   MX-7   From an unknown state the mux settles in 20.2 ns   low       The reset must stay low for four pix_90 periods once  four-state reset simulation
          instead of 12.1 ns                                           both clocks run; the specified minimum is 60 ns
   MX-8   A bound keyed on matching names would vanish       low       The bound is keyed on the select registers and stops  make mux-handover-timing and its bad case
          without a message if synthesis renamed the busy              without two busy registers; the timing script fails
          registers                                                    without them
   MX-9   A select register that resolves late from          low       None; no failure rate was computed                    not covered
          metastability could still split its two loads
   =====  =================================================  ========  ====================================================  =========================================

Cases worked through without a fault: switches with the select held in
both directions (longest low phase 11.21 ns from 120 to 90 Hz and 8.43 ns
back, against 31.43 ns), repeated reversals, power-up from every start
state, the enables' timing to the gates, which the change leaves as it was,
and scan_mode by reading only. Not checked by the review: synthesis,
gate-level or delayed runs of the change, which the project's own runs
then covered, and a failure rate of the new crossings.

8 Review of the release 1.6 plan
================================

The plan of release 1.6, spare cells as the last base-layer change and then
a metal-only change that cuts the AXI VALID outputs with the raw core reset,
was reviewed once before it was taken up, from the requirements, the plan
and the block's documents, hunting faults at limits, errors and mode changes
and against the budgets. Its findings and their cover are listed below.

.. table:: Review of the release 1.6 plan

   =====  =================================================  ========  ====================================================  =========================================
   Id     Failing case                                       Severity  Fix                                                   Covered by
   =====  =================================================  ========  ====================================================  =========================================
   SP-1   rst_core_n falls 100 ps before core edge E1 and    high      The specification states what E1 can see (VALID       make axi-reset-sim on ECO 6 of both
          the gated path takes 150 to 200 ps, so the                   high, or a pulse shorter than the bound) and that     grades: latest fall 307.7 ps at SS against 350 ps (ECO 6) and 273.6 ps against 302 ps (grade ECO 6), 0 pulses, every sample from the second edge low; make axi-reset-sim-bad
          interconnect, sampling 650 ps before E1, still               VALID is low from E2; the check runs on the           fails on ECO 5
          sees VALID high, and a VALID register rising at              annotated final netlists at SS and FF with the fall
          E1 gives a pulse of tens of picoseconds while                at twelve phases of the cycle, sampling at the pins
          ARESETn is low; a once-per-cycle zero-delay check            650 ps before each edge, with a pulse-width item
          sees neither
   SP-2   A false path on the reset-to-VALID path leaves     high      The path is bounded by the reset ports' maximum       sign-off slack at SS: rst_core_n to
          its delay free, and at 400 ps E2 too sees VALID              delay of one core period, which with the 650 ps       ARVALID +26.7 ps against 350 ps (ECO 6)
          high                                                         output delay leaves 350 ps (302 ps in the grade),     and +14.7 ps against 302 ps (the speed
                                                                       reported by the timer at SS; the spare plan puts      grade's ECO 6), both modes
                                                                       SLVT buffers on the route
   SP-3   ring_out_valid cut by the raw rst_ring_n falls     medium    Only the AXI VALID outputs, whose receiver shares     specification, section 8.5, and
          inside the next node's 10 ns input window, where             the reset, are cut asynchronously; the ring and       integration notes, Resets
          a byte can be taken and not forwarded or a clock             pixel ports keep their cut at the second clock edge
          gate's latch can go metastable; the pixel outputs
          to the late warp are alike
   SP-4   FF hold has 2.4 ps (1.4 ps in the grade) at an     medium    Only the changed nets are routed and every other      sign-off hold at FF: +2.4 ps before and
          SRAM input, and a metal-only route that also                 wire is held, in ECO 5 as in ECO 6; FF hold is        after ECO 6, +1.4 ps before and after in
          moves neighbours and clock trunks could take it              reported before and after                             the speed grade (run S17)
          below zero, where no base-layer cell can repair
          it
   SP-5   resets_direct asks for no whole period at the      medium    Switch item resets_handover checks the rule as it     switch runs, item resets_handover: passes
          other rate in a joint reset during a switch,                 now reads and decides on ECO 4 and later layouts;     on the RTL and zero-delay netlists of ECO
          where the specification allows up to two since               resets_direct still runs there and is printed as      4 to ECO 6 of both grades; make
          the mux hand-over (MX-6), so the switch run could            information, and keeps deciding on the earlier        switch-sim-handover-bad fails on the
          not pass on ECO 4 and later even at 1.684 ns                 layouts                                               release RTL
   =====  =================================================  ========  ====================================================  =========================================


9 Review of the AXI VALID cut
=============================

The change of release 1.6 that cuts ARVALID, AWVALID and WVALID with the raw
core reset (ECO 6) was reviewed once before its patch, from the
specification, the interface specification, the integration notes, the
constraints and the RTL of ECO 4. The review worked the fall of the reset at
every phase of the core cycle, the release, the AXI rules, the scan modes,
the sign-off checks and the route length of the floorplan. Its route figures
rest on placement estimates, not extraction. Its findings are listed below.

.. table:: Review of the AXI VALID cut

   =====  =================================================  ========  ====================================================  =========================================
   Id     Failing case                                       Severity  Fix                                                   Covered by
   =====  =================================================  ========  ====================================================  =========================================
   VC-1   From the rst_core_n pin on the south edge to the   high      The spare plan puts six SLVT route clusters about 45  sign-off slack of the path delay group at
          ARVALID pin at the north-west is about 254 um;               um apart from the pin north through the centre gap    SS in both refresh modes, both grades;
          tapped from the existing reset buffers, or                   and then west, and the cut is taken from the          make axi-reset-sim item bound
          through RVT buffers at the first spare plan's                rst_core_n port net itself, not from the reset tree
          route points, the path took an estimated 405 to
          545 ps at SS against 350 ps (302 ps in the grade)
   VC-2   Each VALID register's net also feeds internal      medium    The gate stands between the port's output buffer and  sign-off equiv and frozen
          logic, so a gate on that net would gate ar_load              the pin, so only the buffer's output net and the
          and write_issue too and break equivalence                    port net change
   VC-3   The bench's AXI memory treats reset from its       medium    An annotated run of the project's own checks every    make axi-reset-sim (fails on the layout
          first rising edge after the fall, so it never                pin against the bound at every sample and every       before the change, make
          checks the cut, and it can report a VALID taken              pulse; the locked bench is kept as it is and passes   axi-reset-sim-bad); sign-off bench
          low before that edge as withdrawn                            on the patched RTL
   VC-4   The timing views and the view check might not      medium    The views carry a combinational arc from rst_core_n   hand-off Liberty of ECO 6; integration
          carry the new arc from rst_core_n to the VALID               to each VALID pin; the integration notes give its     notes, Resets
          pins, and the guarantee is relative to the fall              delay and ask the top to keep the skew from the
          at this block's pin                                          block's pin to the interconnect's ARESETn within the
                                                                       bound's margin
   VC-5   The pin now falls at any phase, so an              low       None in the block; the integration notes ask the      integration notes, Resets
          interconnect that takes ARESETn through its own              interconnect to ignore the port from the fall, or to
          synchronizer can sample VALID as it changes at               clear its capture asynchronously, and list the case
          its first edge, and AW can be taken without W
   VC-6   The interface specification (request channels),    low       Restated with the cut and its bound; from release     reading; the layouts rebuild byte for
          the specification (Resets) and the integration               1.7 the comments of the shared reset constraints      byte with the new comments
          notes say VALID is low only from the second edge             state the cut too, and their commands are unchanged
   VC-7   A reset pulse shorter than two core cycles,        low       None; the minimum reset length excludes it, and the   not covered by a run
          outside the 60 ns minimum, drops a waiting VALID,            integration notes say so
          lets it rise between edges and fall at the second
          edge without a handshake
   =====  =================================================  ========  ====================================================  =========================================

Cases worked through without a fault: the release after at least 60 ns,
when every VALID register is low and a pin rises only with its register;
READY high at the first edge with the pin already low, after which the reset
clears the whole master; the payload, whose registers are unchanged; shift
mode, where the resets are held high, and capture with rst_core_n low, where
the bypass resets the master; the chains, which take each VALID register's
QN ahead of the gate; the output budget, which loses about 31 ps by the
estimate; and hold, which the gate can only lengthen. Not checked by the
review: extraction of the route, and simulation of VC-5 and VC-7.

10 Review of the compact derivative
===================================

The plan of release 1.7, ECO 6's function laid out afresh on at most 80% of
release 1.0's die with the mux enables and the spare cells designed in, was
reviewed once before work began, from the requirements, the plan, the locked
limits and the block's documents, with its budgets worked again. Macros,
rows, pins, AXI, clock trees, static IR drop and power were found to fit.
Its findings are listed below.

.. table:: Review of the compact derivative

   =====  =================================================  ========  ====================================================  =========================================
   Id     Failing case                                       Severity  Fix                                                   Covered by
   =====  =================================================  ========  ====================================================  =========================================
   CD-1   At 54% utilization the core is 34,229 um2 and the  high      The 54% rule set release 1.0's outline, which both    the compact's floorplan check (item
          die 35,944 um2, 125% of the goal, while at the               grades keep; the compact's outline follows its die    utilization, held to the compact's own
          largest core under the goal placed utilization               goal, and its floorplan check holds the compact's     69%); the README's targets table,
          is 68.7%, so the floorplan check (0.54, tolerance            own utilization (specification, Compact derivative)   utilization row
          0.03) and the README's utilization row fail
   CD-2   A 1.5:1 core of 27,280 um2 entered as a            medium    The compact's core is written as a fixed size on the  the compact's floorplan stage and check
          utilization is rounded up to 204.34 x 136.08 um,             floorplan grid; the floorplan stops on a die over     (item die_area); make DERIVATIVE=compact
          a 29,295 um2 die, 1.9% over the goal, and nothing            28,755 um2, and the floorplan check holds the die     check-floorplan-die-bad, which writes the
          checks the die before sign-off                               to it, so CI stops the error at the floorplan         core as a utilization of 0.678 and sees
                                                                                                                             the floorplan stop at a 29,295 um2 die
   =====  =================================================  ========  ====================================================  =========================================

11 Review of the port fixes
===========================

The three mends of release 1.8, the state bases in the state decision, the
frame mark and the blank pairs after an ingress loss, and the vsync at the
end of a reset, were reviewed once as a plan, from the requirements, the
specification and the interface specification, with each mend worked through
concrete cases at the clock edges. The base comparison was found exact for
both parities of n, for swapped and single moved bases, ENABLE 0, a skipped
frame number and a reset. The vsync rule was found right at pixel, core and
joint resets and for a level held across the reset's end. Its findings are
listed below.

.. table:: Review of the port fixes

   =====  =================================================  ========  ====================================================  =========================================
   Id     Failing case                                       Severity  Fix                                                   Covered by
   =====  =================================================  ========  ====================================================  =========================================
   PF-1   An output underflow that lasts longer than a       high      Release 1.9: every ingress FIFO word carries its      run axi_ready, cases held_ready (a
          frame (W 32, H 64, base rows jumping 8 a line                frame's count modulo 16 and the first pair written    frame that loses every pair),
          from line 60, t_R 3 us) keeps frame k in the                 of each frame a first mark, so the core begins        early_ready (the next frame's pairs all
          core while frames k + 1 and k + 2 are accepted.              frames from the pairs and not from a count of frame   in the FIFO) and slow_row (two frame
          Pairs of k + 1 stand in the ingress FIFO, and the            starts (specification, Frame start in the core)       starts while a frame is in the core)
          core takes them as the first pairs of k + 2 at
          wrong positions. With k + 1 without pairs, the
          pairs of k + 2 carry k's mark and are taken as
          lines 64 and later of frame k
   PF-2   A frame whose last pair is lost leaves the         medium    The RTL begins the next frame 40 core cycles after    run axi_latency: frame 12 loses its last
          encoder's last block partial, and by the words of            the last pixel and the encoder discards a partial     pair, and frame 13 must start, read no
          the specification (Frame start in the core) the              block at the frame start, so no frame waits; the      state and leave exact
          next frame waits for its last beat for ever                  specification says so
   PF-3   The plan does not say whether a vsync rejected at  low       None needed: the rise is not taken, so STATUS is      run resets, case vsync_at_reset_end:
          the edge where a reset ends sets SYNC_ERROR                  not set, which the specification's rule on a level    STATUS reads 0 after the four vsyncs
                                                                       held across a reset's end implies
   =====  =================================================  ========  ====================================================  =========================================

12 Review of the frame numbers
==============================

The frame numbers of release 1.9 were reviewed once, from the requirements,
the plan, the specification and the interface specification, with cases
worked at the pixel and core clock edges. A whole frame lost, two frame
starts behind a frame in the core, lost first, middle and last pairs, frames
without pairs, ENABLE 0 frames, resets, the D >= 32 bound and back-to-back
vsyncs were found right. Its findings are listed below.

.. table:: Review of the frame numbers

   =====  =================================================  ========  ====================================================  =========================================
   Id     Failing case                                       Severity  Fix                                                   Covered by
   =====  =================================================  ========  ====================================================  =========================================
   FN-1   Frame k waits in the core on a late row while      medium    Release 1.10 holds the fields that the core copies    run axi_ready, cases late_bases (new
          k + 1 arrives. The pixel domain is then between              until the core has begun every accepted frame         state bases) and late_pose (new U0):
          frames and takes a pending COMMIT that moves the             (section 13)                                          frames 3 and 4 keep their set, frame 5
          state bases, and the core begins k + 1 late with                                                                   is the first with the new one
          k + 2's set                                                 
   FN-2   With 16 frames waiting, the newest frame is begun  medium    The core begins a frame at a frame start only once    run axi_ready, case wrap_ready: 17
          from the head. When its line 0 drains the FIFO,              that start came after the last pair taken, so the     starts wait; frame 19 from the head and
          the first text began it again at once, so its                frame in progress is never begun again                frame 20 at its start use targets, and
          later lines joined the second start as lines 0                                                                     every pair of both is exact
          to H - 2
   FN-3   The first text counted the starts accepted while   medium    The text counts accepted frames not yet begun, as     run axi_ready, case wrap_ready (17
          one frame was in the core, so frames begun from              the core does, and begins the newest of them with     frames wait behind frame 2), and case
          the head could pass 16 without the rule applying,            the FIFO empty                                        slow_row (frame 4 begun after frame 3,
          and a waiting frame begun after them had no start                                                                  which was begun from the head)
          left to begin it early
   FN-4   The state validity rules did not name the frames   low       Specification, State validity, names them             run axi_ready, case wrap_ready: frame
          that the wrap forces to targets, and the text did                                                                  20 reads no state, frame 21 reads
          not say whether a frame begun again takes a new                                                                    frame 20's
          number
   FN-5   The text left open whether pairs after a loss are  low       Specification, Frame start in the core: such pairs    run axi_latency, frame 12 (pairs after
          processed pairs, the unit of the column count,               are processed pairs, the count is in pairs, a frame   the loss leave as zero and frame 13 reads
          whether a frame with lost pairs writes state, and            with lost pairs writes at most W x H / 16 beats into  no state)
          where the core learns the newest frame's count               its own buffer, and the newest count comes from the
                                                                       frame start toggles
   =====  =================================================  ========  ====================================================  =========================================

13 Review of the configuration hold
===================================

The configuration hold of release 1.10 was reviewed once, from the
requirements, the specification, the interface specification and the RTL
change, with cases worked at the pixel and core clock edges. Each reset
alone and together, resets released at different times, frames that lose
every pair, 15 waiting frames, a vsync while a frame still arrives, ENABLE 0
frames, the take bound and the Gray count's wrap were found right. Its
findings against the first form of the change, which held the whole set, are
listed below.

.. table:: Review of the configuration hold

   =====  =================================================  ========  ====================================================  =========================================
   Id     Failing case                                       Severity  Fix                                                   Covered by
   =====  =================================================  ========  ====================================================  =========================================
   CH-1   With 16 frames waiting behind a late row, the      medium    The core's flag of 16 waiting frames is synchronized  run axi_ready, case wrap_set: a COMMIT
          counts of the two domains match, so a COMMIT is              into the pixel domain and holds the take off          while exactly 16 frames wait; frame 21
          taken while frames wait, and a copy in the core                                                                    is the first with the new set
          can meet the load and take a mix of both sets
   CH-2   Frame k is late in the core while REFRESH_90 is    high      The set is taken in two parts. REFRESH_90 and         run switch, case late_switch: every
          committed during k + 1. The take, and with it the            OUT_DELAY load at the first point between frames as   output edge from frame 4's vsync on
          switch, waits past the blank, while the source               before, and the fields that the core copies wait for  comes on pix_90, and frame 4 keeps the
          has moved to the new clock and sends k + 2                   the core                                              old core fields
   CH-3   A vsync shortly after a late begin may see either  medium    Interface specification, Ordering rules, gives the    stated only; no run places a vsync in
          set, and the text did not say so                             window and that either set is correct in it           the window
   CH-4   With 17 or more frames waiting and video stopped,  low       None. The case needs reads held for 16 frames, about  stated in the specification, Between
          the set stays pending until a new frame is                   133 ms at 120 Hz. The specification states that the   frames; no run
          accepted and begun                                           set waits for the next accepted frame
   CH-5   The integration notes' table of the hand-off RTL   low       Integration notes and this table updated              documents
          and this table did not name the change
   =====  =================================================  ========  ====================================================  =========================================
