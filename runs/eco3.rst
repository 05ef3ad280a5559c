.. ---------------------------------------------------------------------------
.. eco3.rst  ECO 3, macro clocks gated by their access enables
.. ---------------------------------------------------------------------------

=====================================================
ECO 3: macro clocks gated by their access enables
=====================================================

1 Power of ECO 2
================

ECO 2's layout was signed off again on a clean build at commit 3fcec41
(run S12, SIGNOFF PASS, 31 checks), and its power was grouped by cell class
and unit with ``make ECO=eco2 power-breakdown``. The generated tables, with
the slack of every class in the three modes, are in the power breakdown of
ECO 2 (``runs/power_eco2.rst``, generated again from run S13, whose figures
for ECO 2 equal S12's). The workload gives 58.1 mW at TT, as in run S11. The
sign-off splits it as follows.

.. table:: Sign-off power of ECO 2, run S12 (mW)

   ===================  =======  ==================  =======
   Kind                 Power    Group               Power
   ===================  =======  ==================  =======
   Internal             33.92    Macro               46.15
   Switching             3.87    Sequential           6.36
   Leakage               1.22    Clock                3.55
                                 Combinational        2.05
   Total                58.11    Total               58.11
   ===================  =======  ==================  =======

The macro group holds 46.15 mW, not the 19.1 mW of the specification's SRAM
power alone. The power table gives the nine macros 27.05 mW from their
Liberty models, and the sign-off adds the specification's 2.5 mW for each
256 x 128 macro and 0.8 mW for each 64 x 64 macro (19.10 mW) on top. The
standard cells take 12.0 mW in all, and the macro clock pins alone take
25.8 mW. Each macro model charges 1.345 pJ on every edge of each clock pin
(2.69 mW at 1 GHz), whatever its enable, and every macro clock pin is
driven by the free-running tree. In the workload the enables are high in a
small share of the cycles.

.. table:: Macro clocks in the workload, run S12

   ======================  ======  =====  ===========  ===========
   Macro clock             Clock   Rate   Enable high  Power (mW)
   ======================  ======  =====  ===========  ===========
   Window banks 0 to 3     core    1 GHz  1.9%         4 x 2.69
   Tables red, green,      core    1 GHz  48.6%        3 x 2.69
   blue
   Ingress read            core    1 GHz  24.3%        2.69
   Egress write            core    1 GHz  24.3%        2.69
   Ingress write           pixel   297    81.8%        0.80
   Egress read             pixel   297    81.8%        0.80
   ======================  ======  =====  ===========  ===========

The standard cells split as below (mW, with the worst setup slack at SS
and hold slack at FF over func120, func90 and shift).

.. table:: Standard-cell power of ECO 2 by class, run S12

   ====================================  =====  ======  ==========  =========
   Class                                 Cells  Power   Setup (ps)  Hold (ps)
   ====================================  =====  ======  ==========  =========
   Registers (clock pins included)       12459  6.356   27.5        1.4
   Clock tree buffers and muxes            667  3.354   63.5        1.4
   Clock gates                             152  0.196   63.5        1.4
   Slew, capacitance and fanout buffers   1889  0.193   27.5        5.6
   Setup repair buffers                    644  0.075   38.7        6.7
   Hold buffers and delay cells           1886  0.048   78.2        3.7
   Logic sized up by timing repair         218  0.027   27.5        14.9
   Logic rebuilt by setup repair           851  0.020   27.5        6.7
   Port buffers                            488  0.020   27.5        3.7
   Other logic                           32036  1.666   -           -
   ====================================  =====  ======  ==========  =========

By flavour, LVT cells take 10.46 mW (registers and clock tree by the plan),
RVT 1.37 mW and SLVT 0.13 mW. By unit, the window (12.0 mW) and the tables
(9.1 mW) lead because they hold seven of the macros.

2 Plan
======

The measures below were weighed from the breakdown. Cells were found by
query of the final netlist; savings are the breakdown's power of the cells
touched, times the share that each measure removes.

.. table:: Measures weighed

   ==============================  ==============================  ==========  ====================================
   Measure                         Cells                           Saving      Risk
   ==============================  ==============================  ==========  ====================================
   M1 gate each macro clock by     11 macro clock pins, the last   19.1 mW     clock arrival at the macros (hold
   its access enable (RTL)         two buffers of each branch                  at their inputs, 1.4 ps at FF)
   M2 LVT to RVT swaps of logic    about 6,200 LVT cells that are  under 0.1   setup at SS on paths from 27.5 ps
   by slack                        neither registers nor tree
   M3 SLVT to LVT or RVT swaps     1,198 SLVT cells, 0.125 mW      under 0.05  the AXI port paths (27.5 ps)
   M4 downsizing by slack          218 sized up, 1,889 repair      under 0.1   setup at SS, moved pins and
                                   buffers                                     rerouting
   M5 fewer hold delay cells       1,886 hold cells, 0.048 mW      under 0.03  hold at FF (1.4 ps)
   M6 slew buffers that the        1,889 cells, 0.193 mW           under 0.1   slew limits, setup
   final wires no longer need
   ==============================  ==============================  ==========  ====================================

M2 to M6 together can save less than 0.5 mW, because the logic that they
touch takes 2.2 mW in all, and each of them moves slack at every corner.
The registers and the tree (9.7 mW) stay LVT by the plan, and no register
group of the logic was found clocked without need beyond the 152 gates that
stand. M1 alone is taken.

M1 changes the RTL, so it was reviewed before its patch (review table,
section 6). In each SRAM wrapper a clock gate behind the clock gate wrapper
passes the macro's clock only in a cycle whose registered enable is high
(``ce_q`` of the 256 x 128 wrapper, ``wen_q`` and ``ren_q`` of the 64 x 64
one). The macro models act on a clock edge only when that enable is high,
so the macros see the same accesses. The test enable is the wrappers' own,
so in shift the macro clocks run.

In the layout, each macro clock pin is driven today by a branch of two
buffers that serve that pin alone. The gate stands where the upper buffer
stood and drives the leaf net, and both buffers are removed, because a
gate is 14 to 53 ps slower than one buffer at SS. Its master is chosen by
the timer, among ICGx1 to ICGx5, to move the macro's clock arrival least
at SS and at FF, while the macro's and the gate's own pins keep their slack
and no slew limit breaks. The enable is taken at the macro's enable pin,
after the hold cells that stand there.

The predicted power is 58.1 - 19.1 = 39.0 mW. The gates' own power and the
removed buffers' are each below 0.1 mW. The goals are set from the plan.

.. table:: Goals of ECO 3

   ===================  ======  ================================================
   Figure               Goal    Reason
   ===================  ======  ================================================
   power_mw             40.0    39.0 mW predicted
   cells_added          11      one gate for each macro clock pin
   cells_removed        22      two buffers for each gate
   cells_resized        0
   cells_moved          0
   nets_rerouted        47      11 macro clock nets, 6 tree nets that feed the
                                gates, 11 enable and 8 test enable nets, and the
                                11 branch nets removed
   ===================  ======  ================================================

The risks are the clock arrival at each macro, which sets hold at its
inputs, the register leaf nets that feed a gate and are routed again, and
the skew and insertion of each domain, which the clock report measures with
the macro clock pins among the sinks.

3 Layout runs
=============

The stage ``flow/eco_power.tcl`` was run five times on ECO 2's final
database. Each run takes about 20 s, and its record
(``reports/eco_macro_timing.txt``) gives the slack at each macro's pins and
its clock arrival before and after, from the flow's own timer with slow and
fast corners loaded.

.. table:: Runs of ECO 3

   ====  ===========================================  ===============================================
   Run   Stage                                        Result
   ====  ===========================================  ===============================================
   E5    gate in place of the leaf buffer alone       arrivals 14 to 53 ps later at SS, hold -3.4 ps
                                                      at u_window.u_bank1's inputs (flow timer)
   E6    gate in place of both branch buffers, at     hold +6.7 ps or better at every macro, but the
         the upper site, master by worst slack        egress read clock 33.8 ps later, pixel skew
                                                      27.2 ps; sign-off stopped after frozen failed
                                                      on the macros' clock pins, which the table did
                                                      not except
   E7    as E6, master by least arrival shift         arrivals -4.8 to +1.5 ps; sign-off FAIL: 50 nets
                                                      routed again against the goal of 47, and no
                                                      record row yet; 29 checks passed, 38.86 mW
   E8    as E7, gate at the leaf buffer's site        sign-off of frozen, slack, electrical, routing
                                                      and goals: 45 nets, setup +25.9 ps, hold +2.4 ps
   S13   E8's stage in ``make signoff``               see section 4
   ====  ===========================================  ===============================================

E5 confirmed the review's finding MG-1: an ICG is slower than the buffer it
replaces by 14 to 53 ps at SS, so the macros' clock came late and hold
failed at their inputs. Each macro clock pin is the only load of a branch of
two buffers, so from E6 on the gate replaces both and lands within a few ps
of the old arrival. In E6 the master was chosen by the worst slack over the
macro's pins. For the egress FIFO both gates share one macro, so the read
gate's master did not move that figure, and the smallest one that met it
(ICGx2) came 33.8 ps late. From E7 on the master is the one that moves the
arrival least, which gives ICGx3 to ICGx5.

In E7 the detailed router rewired three neighbouring nets where the new
macro clock wires ran from the upper buffer's site, in the logic north of
the macro row, to the macro pins. In E8 the gate stands at the leaf buffer's
site beside the macro, the macro clock nets keep their short routes, and
the tree net that fed the upper buffer takes the removed branch's path.
Sign-off counts 45 nets routed again, within the goal of 47, which was kept
as set before E6.

4 Results
=========

Run S13 was a clean ``make signoff`` with ``--record`` at commit fc29f6c.
It rebuilt release 1.0, ECO 1, ECO 2 and ECO 3. ECO 2's and ECO 3's
configurations gave SIGNOFF PASS with 30 checks each, and release 1.0's and
ECO 1's ended OPEN on their resets rows only. ECO 3's goals were met: 38.86
mW against 40.0, 11 cells added, 22 removed, none resized or moved, and 45
nets routed again against 47. The power breakdown after the change is in
the power breakdown of ECO 3 (``runs/power_eco3.rst``).

.. table:: Sign-off figures before and after, run S13

   ==================================  ==================  ==================
   Figure                              ECO 2               ECO 3
   ==================================  ==================  ==================
   Workload power, TT                  58.11 mW            38.86 mW
   Internal / switching / leakage      33.92 / 3.87 /      14.77 / 3.78 /
                                       1.22 mW             1.22 mW
   Macro / sequential / clock /        46.15 / 6.36 /      27.09 / 6.36 /
   combinational                       3.55 / 2.05 mW      3.37 / 2.05 mW
   Setup slack, SS, every mode         +26.3 ps            +25.9 ps
   Hold slack, FF, every mode          +1.4 ps             +2.4 ps
   Static drop, worst rail             1.68% (11.8 mV)     0.90% (6.3 mV)
   core_clk skew / insertion           35.1 / 314.8 ps     35.2 / 314.8 ps
   Pixel skew / insertion, func120     12.1 / 331.0 ps     10.6 / 331.0 ps
   Pixel skew / insertion, func90      12.1 / 322.8 ps     10.6 / 322.8 ps
   ring_clk skew                       8.8 ps              8.8 ps
   SLVT cells                          1,198 of 51,290     1,198 of 51,279
   Coverage, lines / branches          98.7% / 98.1%       98.7% / 98.1%
   Mutants, all / control              90% / 100%          90% / 100%
   ==================================  ==================  ==================

The power falls by 19.25 mW, 33% of ECO 2's and 19.1 mW more than the 5%
target. The macros' power table falls from 27.05 to 7.99 mW: the window
banks from 2.82 to 0.18 mW each, the tables from 2.84 to 1.46 mW each and
the FIFO macros from 3.63 to 1.44 mW each. The clock tree falls by 0.22 mW
with the 22 buffers removed, and the gates add 0.04 mW. Every other class
is unchanged to 1 uW.

.. table:: Power by class before and after (mW), run S13

   ====================================  ======  ======
   Class                                 ECO 2   ECO 3
   ====================================  ======  ======
   Macros, power table                   27.054   7.985
   Macros, specification's figure        19.100  19.100
   Registers                              6.356   6.356
   Clock tree buffers and muxes           3.354   3.134
   Clock gates                            0.196   0.237
   Other logic and repair cells           2.049   2.049
   Total                                 58.108  38.861
   ====================================  ======  ======

.. table:: Power by unit before and after (mW), run S13

   =====================  ======  ======
   Unit                   ECO 2   ECO 3
   =====================  ======  ======
   u_window               12.012   1.457
   u_tables                9.147   5.021
   u_egress                3.773   1.599
   u_ingress               3.771   1.597
   clock tree              3.354   3.134
   u_decoder               2.036   2.036
   u_interp                1.818   1.818
   u_encoder               1.050   1.050
   other units             2.047   2.049
   SRAM figure (spec.)    19.100  19.100
   Total                  58.108  38.861
   =====================  ======  ======

The hold margin at FF grows from 1.4 to 2.4 ps. The worst endpoint is
still u_window.u_bank1's data input, whose macro clock now comes 1.6 ps
earlier. The worst setup path, ARREADY to the AR slice, loses 0.4 ps: its
capture register hangs below one of the six tree nets that were routed again
to reach the gates. Timed one corner at a time, the macro clock pins come
between 3.2 ps earlier and 1.5 ps later at SS, and the registers below those
six nets up to 4.7 ps later at SS and 3.0 ps later at FF (1,088 by more than
0.5 ps at SS).

Leakage at SS, 100 C, by the timer's power report (``make leakage``), is an
estimate beside the sign-off figure at TT: 1.6566 mW for ECO 2 and 1.6563 mW
for ECO 3, of which the cells take 0.4964 and 0.4961 mW and the macros'
typical views 1.1601 mW. The change adds and removes only clock cells, so
leakage barely moves.

.. table:: Own scripts on ECO 3, run S13

   =============================  ===========================================================
   Script                         Result
   =============================  ===========================================================
   clock-report                   pass, figures above; the tightened limits are rejected
   clock-duty                     pix_120 mux output +1.10 / +0.58 / +0.02 ps (min), as ECO 2
   sim-checks (zero delay)        switch, reset and scan runs pass on the final netlist
   sim-checks-sdf                 shortest mux phase 1.6834 ns SS, 1.6838 ns FF, as ECO 2;
                                  FF run reports the 8 u_frame checks that ECO 2's reports
                                  (listed, ``switch-sim-sdf``)
   check-views                    pass; the broken abstract, view and SDC are rejected
   reset-reach                    10 held registers, 0 kept groups reached; the netlist
                                  without held registers is rejected
   mux-enable-timing              u_gate0 hold 143.7 ps at FF, as ECO 2 in the same run (143.8
                                  ps in run S11); setup 1399.4 ps
   leakage                        1.6563 mW at SS; a netlist with an unknown cell is rejected
   =============================  ===========================================================

ECO 3 touches no cell on the pixel clock paths up to the mux output. The
fan-in of u_clocks.u_pix_gfmux.u_combine, back to the enable registers, is
19 cells with the same masters and nets in ECO 2's and ECO 3's final
netlists, and none of its 27 nets was routed again.

5 Not checked
=============

- The saving is the macro models' clock energy. A real macro's clock energy
  in a cycle without access is lower than its model's, so the saving in
  silicon is smaller, and no macro datasheet was available to size it.
- The power breakdown's classes rest on names and on the stage databases;
  placement repair's own resizing and setup repair's cannot be told apart
  there (section 6 of each breakdown).
- M2 to M6 were weighed from the breakdown and not run.
- The plan was first written into this record after runs E5 and E6 of the
  stage, which came before the first sign-off.
- Three mutant survivors stand, as in ECO 2, each shown by reading to change
  no output. The bench is locked, so no test was added.
