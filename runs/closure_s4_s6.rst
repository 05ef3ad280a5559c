.. ---------------------------------------------------------------------------
.. closure_s4_s6.rst  Sign-off after the hold work: S4 fails, S5 and S6 pass
.. ---------------------------------------------------------------------------

==================================================
Sign-off after the hold work (runs S4, S5 and S6)
==================================================

1 Failure
=========

Run S4 was the first whole sign-off (``make signoff``) of the flow with chains
in tree order, stepped trees, delay cells and no padding (the hold record of
the same runs). Every check passed but two:

.. code-block:: text

   FAIL  slack        57 of 60 items passed, 287 s
           fail hold/func120/FF: -0.001515 ns (at least 0), scan_in[5] to
                u_tables.g_stage[3].stage_state_q[0]$_DFF_P_/SI; 3 of 25494 endpoints miss
           fail hold/shift/FF: -0.004201 ns (at least 0), ring_in_data[5] to
                u_ring.address_q[5]$_DFFE_PP_/D; 4 of 26103 endpoints miss
   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 8361, recorded as 8920.8 (within 178)

The record failed because S3's figures were still on record: S4 had some
7,000 fewer cells and a shorter wire length. The annotated
switch runs also failed their annotation check: the simulator left 6 of the
43 wires into outputs that tie cells drive constant unapplied.

2 Diagnosis and fix
===================

The flow's ECO stage looked only for hold below zero, and only in func120,
where it found none. The three func120 misses start at input ports and the
four shift misses at port inputs too, where the timer comparison of run T1
shows the flow reading a few ps optimistic against sign-off. Before S4 the
padding of every endpoint near the margin had hidden this. The ECO now
repairs every endpoint under the 4 ps route margin, in func120 and then in
shift, on its own extraction: 14 cells in func120 (4 SRAM inputs, 4 SI pins,
5 register paths) and 4 in shift (port inputs).

The SDF writer lists the outputs that a tie cell drives through buffers (43,
the AXI profile's constant fields), and their wires are left out of the
annotation, so every remaining row applies.

3 Result
========

Run S5 gave SIGNOFF PASS with 29 checks; ``--record`` renewed
``runs/signoff.csv``. The clock report was then extended to the ring tree,
and run S6 (``make signoff`` with ``--record`` from a clean build, commit
5fa5c03) repeated the layout, the views and the figures. Of the project's own
scripts only the annotated switch runs fail, on the mux phase as the
requirement states it: see the pending list, row switch-sim-sdf.

.. table:: Before and after

   ===============================  ==========  ==========  ==========
   Figure                           S3          S4          S6
   ===============================  ==========  ==========  ==========
   Setup slack, SS                  +34.0 ps    +25.8 ps    +26.3 ps
   Hold slack, FF                   +7.3 ps     -4.2 ps     +1.4 ps
   Hold slack, SS                   +25.3 ps    -           +14.8 ps
   Cells after placement            58,240      51,224      51,242
   Cell area                        8,921 um2   8,361 um2   8,362 um2
   Wire length                      362 mm      334 mm      334 mm
   Static drop, VDD (estimate)      1.68%       1.68%       1.68%
   Power, workload (estimate)       58.5 mW     58.1 mW     58.1 mW
   ===============================  ==========  ==========  ==========

The setup slack fell by 8 ps against S3. The worst path is the ARREADY
input to the AR slice's enables, which now carries a delay cell for the
input's hold at FF (90 ps at SS, see the worst-path record). The hold slack at FF of 1.4 ps is small: an
instance at the top that is timed flat, with its neighbours' wires, should
keep it in view (see the integration notes).

4 Not checked
=============

The ECO's margin is the flow's 4 ps. The smallest sign-off hold slack,
1.4 ps at an SRAM input, shows that the flow's timer read that endpoint
2.6 ps more optimistic than sign-off. Whether a larger margin would be
needed on another layout was not tried.
