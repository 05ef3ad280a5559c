.. ---------------------------------------------------------------------------
.. hold_budget.rst  Hold repair by class, before and after its causes
.. ---------------------------------------------------------------------------

==========================================
Hold repair by class (runs S3 to S6)
==========================================

1 Summary
=========

Run S3 added 9,785 cells after placement (48,455 placed, 58,240 final), of
which 8,717 were hold buffers, against the 6,000 that review finding DR-9
budgets for the tree, repair and hold together. Run S6 added 2,584 (48,658
placed, 51,242 final), of which 1,862 are hold cells. Four changes made the
difference, each aimed at one class of miss:

- Scan chains are stitched again after the tree, leaf by leaf and, within
  each chain, from the latest leaf to the earliest.
- The pixel and ring trees are delayed 40 ps (SS) past the tree before
  them, core first and ring last, for the shift paths between domains.
- Hold repair may use the RVT delay cells (HB1 to HB4), one of which stands
  for three to five buffers.
- Hold repair adds no padding to endpoints that already meet the margin.

Cells are counted without taps, fillers and macros. The classes are those of
the flow's record (``write_hold_record`` in ``flow/common.tcl``): an endpoint
takes the class of its worst path, and a cell counts once, under the first
class (in the order of the tables) among the endpoints that it serves. A cell
that serves only endpoints which met the margin before the repair counts as
padding.

2 Misses before repair, by cause
================================

``make hold-causes`` times the tree before hold repair at FF and splits each
class's misses (margin 5 ps) into their parts: skew is the capture clock's
late arrival less the launch clock's early arrival at the register pins,
derates included; the derate column is what the 5% derates add to that
skew; the credit is the reconvergence pessimism given back on the shared
part of the two clock paths. The S3 figures come from S3's placed database
taken through the S3 tree stage again with the record added. Shift mode is
timed on the same tree before any repair, so its macro and port rows repeat
those of func120, which the functional repair mends first.

.. table:: Misses before hold repair at FF, S3 flow (ps)

   ===========  =========  ==========  =========  ======  ======  ======
   Mode         Class      Endpoints   Worst      Skew    Derate  Credit
   ===========  =========  ==========  =========  ======  ======  ======
   func120      macro      865         -18.0      -       -       20.0
   func120      scan in    1,261       -20.4      30.1    17.2    12.8
   func120      port in    186         -33.0      -       -       0
   func120      domain D   54          +0.8       33.8    17.4    12.2
   shift        crossing   346         -10.3      30.9    20.1    2.7
   shift        scan in    1,262       -25.4      33.6    20.3    16.3
   ===========  =========  ==========  =========  ======  ======  ======

.. table:: Misses before hold repair at FF, S6 flow (ps)

   ===========  =========  ==========  =========  ======  ======  ======
   Mode         Class      Endpoints   Worst      Skew    Derate  Credit
   ===========  =========  ==========  =========  ======  ======  ======
   func120      macro      1,075       -26.4      -       -       15.4
   func120      scan in    13          -26.3      28.4    17.5    5.5
   func120      port in    185         -38.3      -       -       0
   func120      domain D   197         -3.2       33.4    17.5    9.6
   shift        crossing   22          -28.7      51.2    22.1    2.7
   shift        scan in    14          -23.1      31.9    20.7    7.1
   shift        port in    197         -43.8      -       -       0
   ===========  =========  ==========  =========  ======  ======  ======

The S6 figures are from ``make hold-causes`` on the tree of the S5 build,
which S6 rebuilt unchanged.

Scan inputs (SI within a domain). Not one of the 1,261 missing SI pins
shared its clock leaf with the register before it: the chains were stitched
by location before the tree existed, so neighbours on a chain hung on
different leaves, 30 ps apart at FF with derates. Of that skew, the derates
give 17 ps and the shared path gives 13 back. Stitching again after the tree,
leaf by leaf, leaves one step between leaves per leaf; ordering each chain's
leaves from the latest arrival to the earliest makes every such step launch
late and capture early. The misses fell from 1,261 to 13.

Crossing D in shift. In shift every register runs on scan_clk, and the D
paths between domains are timed; most run from the pixel domain into the
core (FIFO pointers, frame toggles, held configuration) and from the ring
into both others. The three trees share only the scan_clk wire to the test
muxes, so the credit is 3 ps against 20 ps of derate. The trees were
balanced to within 10 ps, so half of these paths launched early and
captured late. With the pixel tree 40 ps after core_clk and the ring tree
40 ps after the pixel tree (SS; about 22 ps at FF), the misses fell from 346
to 22, on the few paths that run the other way. The skew and insertion
limits are held (section 4). A common scan_clk trunk for the three trees
was not tried: the test muxes sit at the roots, so a shared trunk would need
them at the leaves.

Macro inputs. Every SRAM input takes 50 ps of hold in the typical-only view,
against about 49 ps from the clock of its input register through the SDFH's
QN and the inverter to the pin at FF (31 and 18 ps), so even at zero skew,
with the full credit, each input misses by about 9 ps with the 8 ps of
uncertainty. This is the plan's own figure (review finding DR-9); one delay
cell now mends each input where 1.5 buffers did before. Hanging each SRAM
clock pin ahead of its input registers was tried on the trial builds: the
tree levels lie about 50 ps apart at SS, so the next level up put the SRAM
77 ps ahead of its registers, beyond the 80 ps skew limit with the domain's
36 ps spread, and the wire to the pin slowed the sub-trees behind that net by
up to 40 ps, which raised the misses of domain D from 52 to 208 and of
crossing D in shift from 425 to 565. A buffer of its own beside the old leaf
put the pin later than before. The class stands at its cause.

Port inputs. An input's hold budget is 0 ps from the mean clock arrival, and
the registers behind the AXI and pixel inputs stand at the north, west and
east edges, late in their trees. With the 5% derate on the whole of the
register's clock path (the reference of the budget shares none of it) and
the 8 ps of uncertainty, they miss by 30 to 44 ps. Each takes one or two
delay cells. The port registers must stay within 30 ps of the mean (a
sign-off limit), so their leaves were left where the tree put them.

Domain D (D within a domain, functional). The 197 misses of S6 lie on
register-to-register shifts such as the window's delay tokens and the
sampler's tag pipeline, where the two registers hang on different leaves.
They take one delay cell each.

3 Cells added, by class
=======================

The next table gives the cells added by each hold repair of the flow, by
class, in runs S3 (re-timed as in section 2 for its first repair; the other
repairs of S3 were recorded by the old record, which counted only SRAM and
SI loads) and S6.

.. table:: Hold cells by repair and class

   ===============================  ======  =====  =====  ====  ======  =====  =======  =====
   Repair                           Run     Macro  Scan   Port  Domain  Cross  Padding  Total
   ===============================  ======  =====  =====  ====  ======  =====  =======  =====
   tree, func120, margin 5 ps       S3      1,348  1,270  559   53      0      1,805    5,035
   tree, shift                      S3      24     70     -     -       -      -        989
   global route, func120, 4 ps      S3      8      1,179  -     -       -      -        1,449
   global route, shift              S3      11     806    -     -       -      -        1,226
   tree, func120, margin 5 ps       S6      1,151  12     312   212     0      24       1,711
   tree, shift                      S6      0      2      62    0       24     1        89
   global route, func120, 4 ps      S6      1      3      0     23      0      6        33
   global route, shift              S6      0      0      4     0       0      7        11
   ECO, func120, 4 ps               S6      4      4      0     5       0      1        14
   ECO, shift, 4 ps                 S6      0      0      3     0       0      1        4
   ===============================  ======  =====  =====  ====  ======  =====  =======  =====

S4 and S5 built the same layout as S6 up to the ECO stage, whose S4 version
repaired nothing. In S3 the first repair's row comes from S3's placed
database taken through the S3 tree stage again with the record added; the
other S3 rows come from the old record, which counted only SRAM and SI
loads.

The repairs of S3 on global routes reported 5 endpoints under the margin
and added 2,675 cells: nearly all of them padding (the layout tool pads
endpoints that meet the margin narrowly, about 2,000 per repair), which the
old record counted under SI and "other".

4 Budget
========

.. table:: Cells added after placement

   ====================================  ======  ======
   Item                                  S3      S6
   ====================================  ======  ======
   Placed cells                          48,455  48,658
   Final cells                           58,240  51,242
   Added by tree, repair and hold        9,785   2,584
   Of which hold cells                   8,717   1,862
   Of which clock tree buffers           749     655
   Budget (plan, DR-9)                   6,000   6,000
   ====================================  ======  ======

The tree stays within its limits after the delays at the pixel and ring
roots: see the clock report of the sign-off run in the table of runs.

5 Not done
==========

- The macro and port classes stand at their causes, as section 2 says.
- The record counts each cell once; a cell that serves several classes is
  not split between them.
- The misses are not split by gated and ungated leaves or by tree branch;
  the skew column gives the whole clock share of each class.
- The S3 rows of the later repairs come from the old record, which had no
  class for port, domain, crossing or padding.
