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
ECO 2 (``runs/power_eco2.rst``). The workload gives 58.1 mW at TT, as in run
S11. The sign-off splits it as follows.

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
