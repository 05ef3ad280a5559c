.. ---------------------------------------------------------------------------
.. integration.rst  Whewellite-RTC notes for chip integration
.. ---------------------------------------------------------------------------

======================================
Whewellite-RTC Integration Notes
======================================

1 Block
=======

``whewellite_rtc`` is placed twice on the display processor, one instance
per eye. Release 1.10 hands it off in three layouts of one RTL, and the top
places one of them. The two full-size layouts keep the 231.12 x 155.52 um die
frozen at RTL freeze, and the compact layout has a 205.20 x 138.24 um die.
Signals are routed on M2 to M7, and M8 and M9 are left to the top's supply
grid. The block has one supply, five clock inputs and three reset inputs.
Function, registers and port lists are given in the specification
(Whewellite-RTC Specification) and the interface specification
(Whewellite-RTC Interface Specification). These notes give what the top needs
beyond them and beyond the hand-off views.

Every layout holds the hand-off RTL, which is release 1.0's RTL with the
patches of ECO 1 to ECO 6, the port fixes of release 1.8, the frame
numbers of release 1.9 and the configuration hold of release 1.10 applied
in order
(Whewellite-RTC Specification, section 11.8). ECO 5 changed only its layout
and has no patch. The changes against release 1.0 are listed below.

.. table:: Hand-off RTL against release 1.0

   ==========  ====================================================================
   Patch       Change
   ==========  ====================================================================
   ECO 1       new cells in the two pixel clock paths up to the glitch-free mux
               output
   ECO 2       a held register in each reset synchronizer bit, and changed commit
               send logic in the ring node
   ECO 3       the clock of each SRAM macro gated by its access enable
   ECO 4       the glitch-free mux's hand-over through one busy register per input
               (sections 2.3 and 2.4)
   ECO 6       ARVALID, AWVALID and WVALID cut by the raw ``rst_core_n``
               (section 3)
   Port fixes  the state decision also compares both state buffer bases
               (section 4.3), every pair of a frame after a pair lost to an ingress
               overflow leaves as zero, and a vsync sampled at the edge where a
               reset ends starts nothing (section 3)
   Frame       each ingress FIFO word carries its frame's count modulo 16 and the
   numbers     first pair written of each frame a first mark, so that the core
               begins frames from the pairs, also after a frame that lost every
               pair (section 4.2)
   Config.     the pixel domain takes the fields that the core copies only once
   hold        the core has begun every accepted frame, so that a frame begun
               late keeps its own set (section 4.2)
   ==========  ====================================================================

Each layout is built by its own make target, with its own sign-off
configuration, as given below. Its abstract and Liberty views are committed
in its views folder, and its GDS, netlist, SPEF and SDC are written to its
hand-off folder.

.. table:: Release 1.10 layouts

   ========  ========  =================  ==============  ======================================
   Layout    core_clk  Target             Views           Hand-off folder
   ========  ========  =================  ==============  ======================================
   full      1.0 GHz   ``make full``      views/full      build/whewellite_rtc_full/handoff
   full1050  1.05 GHz  ``make full1050``  views/full1050  build/whewellite_rtc_full1050/handoff
   compact   1.0 GHz   ``make compact``   views/compact   build/whewellite_rtc_compact/handoff
   ========  ========  =================  ==============  ======================================

Each layout's views are listed below.

.. table:: Hand-off views

   ========================  ===================================================
   View                      Content
   ========================  ===================================================
   GDS, LEF abstract         routed block, pins on M4 (east, west) and M5
                             (north, south), supply pins on M9
   Verilog netlist           final netlist without taps and fillers
   SPEF                      one file per corner, all three from the same
                             extraction, because the kit has one set of rules
   SDC                       func120, func90 and shift
   Liberty                   func120 and func90, each at SS, TT and FF
   ========================  ===================================================

The Liberty views are written from the constraints without the port driver,
so their arcs start and end at the pins.

The views of earlier releases stay in ``views/`` (release 1.0),
``views/eco1/`` to ``views/eco4/``, ``views/eco6/``, ``views/grade1050/``,
``views/grade1050_eco4/`` and ``views/grade1050_eco6/`` as those releases'
hand-off. Their RTL lacks the port fixes, and ``make signoff`` no longer
signs their layouts off.

1.1 Speed grades
----------------

The two full-size layouts are the block's speed grades, full at 1.0 GHz and
full1050 at 1.05 GHz. Both keep release 1.0's outline, macro sites and power
grid and take every pin from release 1.0's floorplan. Their abstracts are
one file, the same as that of ECO 6 and of the speed grade's ECO 6, so chip
integration can place either grade in the spot of those layouts with the
same pins. full1050 is synthesized at 952 ps and laid out with the speed
grade's constraints (``constraints/grade1050``) and settings
(``flow/grade1050.tcl``). The compact layout runs at the 1.0 GHz grade
(section 1.2). The three layouts compare as follows, from run S24.

.. table:: Release 1.10 layouts (run S24)

   ========================================  ===================  ===================  ===================
   Item                                      1.0 GHz (full)       1.05 GHz (full1050)  Compact
   ========================================  ===================  ===================  ===================
   core_clk period, setup uncertainty        1.000 ns, 30 ps      0.952 ns, 29 ps      1.000 ns, 30 ps
   AXI budget outside, in and out            0.650 ns             0.650 ns             0.650 ns
   AXI time inside the block                 0.350 ns             0.302 ns             0.350 ns
   Crossing and reset bound                  1.000 ns             0.952 ns             1.000 ns
   Other port budgets                        as section 4.1       as section 4.1       as section 4.1
   Worst setup, SS                           +53.5 ps             +22.1 ps             +58.9 ps
   Worst hold, FF                            +4.1 ps              +4.0 ps              +4.1 ps
   rst_core_n to a VALID pin, SS, worst      181.4 ps (ARVALID)   177.9 ps (WVALID)    231.8 ps (ARVALID)
   core_clk skew / latest arrival, SS        23.9 / 309.3 ps      24.5 / 309.2 ps      21.3 / 292.4 ps
   Pixel skew / latest arrival, SS, func120  6.2 / 374.0 ps       12.8 / 339.6 ps      22.2 / 324.3 ps
   Pixel skew / latest arrival, SS, func90   6.2 / 371.4 ps       12.8 / 327.6 ps      22.2 / 313.5 ps
   ring_clk skew, SS                         7.6 ps               8.5 ps               10.8 ps
   Workload power, TT                        39.31 mW             39.32 mW             38.98 mW
   Static IR drop, TT                        0.90%                0.90%                0.82%
   ========================================  ===================  ===================  ===================

Each grade is judged against its own period, uncertainty and bounds. The
integrator must take the Liberty views, SDC, netlist and SPEF of the layout
that is placed, because the cells, the clock trees and every arc differ
between the layouts.

1.2 Compact layout
------------------

The compact layout holds the hand-off RTL at 1.0 GHz on a die of 28,367 um2,
79% of the full-size layouts' 35,944 um2. It is
synthesized and laid out with the 1.0 GHz constraints and its own settings
(``flow/compact.tcl``). Its ports, their edges and their order along each
edge are those of the full-size layouts, and sign-off holds them to release
1.0's layout. The pins stand at other places, because the die is 25.92 um
narrower and 17.28 um lower. The geometry of the two 1.0 GHz layouts
compares as follows.

.. table:: Full-size and compact geometry

   ==================================  ==================  ==================
   Item                                1.0 GHz (full)      Compact
   ==================================  ==================  ==================
   Die                                 231.12 x 155.52 um  205.20 x 138.24 um
   Core origin and size                2.16, 2.16 um;      2.16, 2.16 um;
                                       226.80 x 151.20 um  200.88 x 133.92 um
   core_clk pin, north edge            x = 115.548 um      x = 102.588 um
   pix_120 and pix_90 pins, south      x = 130.908 and     x = 117.948 and
                                       132.924 um          119.964 um
   ring_clk and scan_clk pins, south   x = 139.596 and     x = 121.164 and
                                       141.708 um          123.276 um
   AR and R pins, north                x = 38.316 to       x = 46.092 to
                                       56.268 um           64.044 um
   AW, W and B pins, north             x = 144.684 to      x = 139.980 to
                                       164.364 um          159.660 um
   pixin pins, west                    y = 96.300 to       y = 96.684 to
                                       100.908 um          101.292 um
   pixout pins, east                   y = 89.964 to       y = 90.252 to
                                       94.572 um           94.860 um
   M9 straps (supply pins)             VSS x = 4.16 +      VSS x = 4.16 +
                                       21.6 k, k = 0-10;   21.6 k, k = 0-9;
                                       VDD x = 14.96 +     VDD x = 14.96 +
                                       21.6 k, k = 0-9     21.6 k, k = 0-8
   M8 straps                           VSS y = 4.16 +      VSS y = 4.16 +
                                       21.6 k, k = 0-6;    21.6 k, k = 0-6;
                                       VDD y = 14.96 +     VDD y = 14.96 +
                                       21.6 k, k = 0-6     21.6 k, k = 0-5
   ==================================  ==================  ==================

The compact's M9 pins run from y = 2.151 um to 136.089 um. Its abstract,
Liberty views, SDC, netlist and SPEF are its own, and none of the full-size
layouts' views serves it, because cells, trees and arcs differ.

2 Clocks
========

2.1 Entry pins
--------------

Each clock enters at one pin. The two refresh clocks share one pixel tree
behind the glitch-free mux, core_clk and ring_clk have a tree each, and in
shift mode scan_clk drives every tree through the test clock muxes. core_clk
enters at the north centre. The refresh clocks, ring_clk and scan_clk enter on
the south edge near its centre, below the test clock muxes and the
glitch-free mux, which stand together just north of the macro row. The
positions below are the pin centres of the S6 layout, from the block's
lower-left corner, as ``make clock-insertion`` prints them. Both full-size
layouts take every pin from release 1.0's floorplan and keep these places.
Section 1.2 gives the compact's.

.. table:: Clock entry pins (run S6)

   ==========  =====  =====  =========  =========
   Pin         Side   Layer  x (um)     y (um)
   ==========  =====  =====  =========  =========
   core_clk    north  M5     115.548    155.478
   pix_120     south  M5     130.908      0.042
   pix_90      south  M5     132.924      0.042
   ring_clk    south  M5     139.596      0.042
   scan_clk    south  M5     141.708      0.042
   ==========  =====  =====  =========  =========

2.2 Insertion
-------------

The table below gives the clock arrival at the register clock pins and at
the SRAM clock pins, per clock, mode and corner, from the routed database and
its parasitics. A sink's arrival is taken midway between its early and late
arrival, so it carries none of the 5% derates. That arrival, averaged over the
registers, is the mean clock arrival from which the port budgets count
(section 4.1). Clock gates are not sinks. The glitch-free mux's own enable
registers, which run on the falling edge of the raw refresh clocks ahead of
the tree, are left out. In each refresh mode only the selected refresh clock
reaches the pixel tree, so the other is not listed. The sinks number 10,611
registers and 9 SRAM clock pins on core_clk, 984 and 2 on the pixel clock,
850 and none on ring_clk, and 12,445 and 11 on scan_clk.

The table was produced by ``make clock-insertion`` on the routed database of
run S6, release 1.0's layout. Each release 1.10 layout has clock trees of its
own, and ``make DERIVATIVE=full clock-insertion`` (likewise ``full1050`` and
``compact``) gives its whole table from its routed database. The core and
pixel trees of the full-size layouts arrive later than in this table
(section 1.1), so the top's balance of the block's clock entries and the mean
arrival from which the port budgets count must follow the layout that is
placed.

.. table:: Clock arrival in ps, mean / min / max (run S6, make clock-insertion)

   ========  =======  ======  =======================  =======================
   Clock     Mode     Corner  Registers                SRAMs
   ========  =======  ======  =======================  =======================
   core_clk  func120  SS      270.3 / 257.0 / 290.2    268.2 / 263.6 / 271.2
   core_clk  func120  TT      202.6 / 192.4 / 219.4    201.1 / 199.8 / 203.4
   core_clk  func120  FF      165.0 / 156.4 / 182.5    163.7 / 161.7 / 165.3
   pix_120   func120  SS      307.7 / 304.8 / 310.0    299.7 / 299.2 / 300.1
   pix_120   func120  TT      229.5 / 226.7 / 231.8    224.2 / 223.4 / 225.0
   pix_120   func120  FF      185.3 / 182.2 / 188.2    181.3 / 179.8 / 182.8
   ring_clk  func120  SS      351.3 / 347.2 / 355.2    none
   ring_clk  func120  TT      260.7 / 257.5 / 263.8    none
   ring_clk  func120  FF      208.4 / 205.6 / 210.8    none
   core_clk  func90   SS      270.3 / 257.0 / 290.2    268.2 / 263.6 / 271.2
   core_clk  func90   TT      202.6 / 192.4 / 219.4    201.1 / 199.8 / 203.4
   core_clk  func90   FF      165.0 / 156.4 / 182.5    163.7 / 161.7 / 165.3
   pix_90    func90   SS      304.7 / 301.9 / 307.0    296.7 / 296.3 / 297.1
   pix_90    func90   TT      227.2 / 224.3 / 229.5    221.9 / 221.1 / 222.7
   pix_90    func90   FF      183.1 / 180.0 / 186.1    179.2 / 177.7 / 180.7
   ring_clk  func90   SS      351.3 / 347.2 / 355.2    none
   ring_clk  func90   TT      260.7 / 257.5 / 263.8    none
   ring_clk  func90   FF      208.4 / 205.6 / 210.8    none
   scan_clk  shift    SS      312.6 / 291.2 / 386.8    307.7 / 297.8 / 331.9
   scan_clk  shift    TT      228.9 / 212.9 / 281.9    225.4 / 220.3 / 243.4
   scan_clk  shift    FF      181.6 / 168.7 / 221.0    178.9 / 174.0 / 193.2
   ========  =======  ======  =======================  =======================

The pixel tree is delayed at its root 40 ps (SS) past the core tree's mean
arrival, and the ring tree 40 ps past the pixel tree, so that the shift
paths between the domains meet hold. Most of them run from the pixel domain
into the core and from the ring into both others. In shift mode scan_clk
therefore reaches the three domains at different times, as the last rows
show. Each domain's own tree holds the specification's limits on skew and
insertion (Whewellite-RTC Specification, section 11.3), which
``make clock-report`` checks on the late arrival at SS. Sign-off extracts its
own parasitics, so its clock arrivals can differ from this table by a few
picoseconds.

2.3 Refresh switch
------------------

The refresh rate is changed through the register ring, and the block moves
its pixel tree between pix_120 and pix_90 only between frames
(Whewellite-RTC Specification, section 8.2). Both refresh clocks must run
throughout, because the glitch-free mux needs edges of the old clock to let
it go and of the new clock to take it. A switch is made as follows:

1. During the last frame at the old rate, write CONTROL with the new
   REFRESH_90 and the ENABLE that the next frame needs, then write COMMIT.
   BUSY.COMMIT_PENDING reads 1.
2. The source sends that frame's last pair on the old clock, then keeps
   ``pixin_de`` and ``fs_vsync_in`` low and moves its own launch to the new
   clock.
3. When the frame's last output pair has left, the block takes the committed
   set and switches the pixel tree within 4 periods of each clock. Where
   late reads hold a frame back in the core, only REFRESH_90 and OUT_DELAY
   are taken then, and the other fields follow in a later blank
   (Whewellite-RTC Specification, section 8.3). The sink takes
   ``pixout_*`` and ``fs_vsync_out`` on the old clock up to that pair and
   on the new clock after it. BUSY.COMMIT_PENDING returns to 0 once the
   whole set has been taken. A switch that also changes W or H must
   therefore wait for BUSY.COMMIT_PENDING to read 0 before the source sends
   the new size.
4. The next vsync rise follows the frame's last input pair by at least
   OUT_DELAY + 32 pixel clocks, and the first ``pixin_de`` follows the vsync
   rise by at least T_prefetch (Whewellite-RTC Specification, section 3.2 and
   section 6.5).

The blank at a switch therefore lasts at least OUT_DELAY periods of the old
clock and 32 periods of the new one up to the vsync rise, and T_prefetch more
up to the first ``pixin_de``. At the reset value OUT_DELAY = 64 and a switch
from 120 Hz to 90 Hz, the first part is 215.5 ns and 143.7 ns, about 0.36 us.
At W = 2048, T_prefetch is 1.224 us plus the longest write-response latency
and four times the longest read latency. A CONTROL write without COMMIT never
moves the clock, and a COMMIT moves it only after the frame in progress has
left. In the switch simulation of run S24 (``make switch-sim``, on the RTL
and on each layout's final netlist without delays) no phase of the mux
output was shorter than 1.684 ns, and no period during a switch was longer
than 31.428 ns, 4 periods of each clock. A pixel reset alone during a switch
lets it finish. A ring reset together with a pixel reset returns the mux to
120 Hz, after one whole 90 Hz period where the 90 Hz enable had already set,
with no short phase. The mux of release 1.0 to ECO 3 and of the speed grade
without its ECO 4 can give a runt in that case.

The clock cells ahead of the mux output delay one edge more than the other,
so a pixel clock of exactly 50% duty cycle at the pins reaches the pixel tree
with unequal phases (``make clock-duty`` gives the timer's distortion from
pin to mux output). With the sign-off's delays
(``make switch-sim-sdf``) the shortest phases of the mux output in run S24
are given below.

.. table:: Shortest mux output phase with delays (run S24)

   ===================  ====================
   Layout               SS / FF (ns)
   ===================  ====================
   1.0 GHz (full)       1.6838 / 1.6840
   1.05 GHz (full1050)  1.6824 / 1.6834
   Compact              1.6839 / 1.6835
   ===================  ====================

All but the 1.0 GHz layout's FF phase fall 0.1 to 1.6 ps short of the
1.684 ns limit (Whewellite-RTC Specification, section 8.1), so they are
misses. The steady clock's phases are as short, so the shortfall lies in the
clock cells' own duty-cycle distortion and not in the switch. It stands as
an open item.

2.4 Changes to the pixel clock path
-----------------------------------

The pixel clock path runs from the two pixel clock pins through the test
muxes and the glitch-free mux to the root of the pixel tree. A top or a
later ECO that resizes, re-buffers or moves its cells must keep the rules
below, each with the check that holds the routed block to it.

.. table:: Pixel clock path rules

   ==========================================  ==========================================
   Rule                                        Check
   ==========================================  ==========================================
   Each enable of the mux changes only while   ``make mux-enable-timing``: gating setup
   its gate's clock input is low               and hold at both gates, SS and FF
   Each busy crossing of the mux's hand-over   ``make mux-handover-timing``: every busy
   arrives within 500 ps                       crossing within 500 ps in both refresh
                                               modes, SS and FF
   The two refresh clocks keep periods that    by the frequencies, 1.122 ns apart at
   differ by more than that bound              297 and 222.75 MHz
   The gates, the combine and the pass gates   ``make clock-duty`` and the annotated
   keep the masters chosen for the duty        switch runs
   cycle, and so do the enable drivers
   The mux registers stay off the scan         ``make scan-sim``
   chains
   ==========================================  ==========================================

The enable drivers count in the duty cycle through the annotation only. In
every release 1.10 layout each enable driver takes the master of its gate's
clock driver and is placed with the clock cluster, and four free sites are
left on each side of the gates, their enable drivers and the combine cell,
so that a later ECO can size one of them up in place
(Whewellite-RTC Specification, section 11.7). ``make mux-sites`` lists
those sites. In run S24 the least slack of the busy crossings against
their 500 ps is 290.4 ps at 1.0 GHz, 286.1 ps at 1.05 GHz and 265.0 ps in
the compact layout, all at SS
(``make mux-handover-timing``).

The AXI port registers of the interconnect must be clocked as the port
budgets assume, at the block's mean core clock arrival. A register that
samples the block's AXI outputs on the falling edge of an unbalanced
core_clk sees them change around that edge at a 952 ps period, as the
bench's memory model did (run record Lost frames, mux runt and the pixel
set at a reset, section 3).

3 Resets
========

``rst_core_n``, ``rst_pix_n`` and ``rst_ring_n`` are active low. Each is
asserted asynchronously and released through a two-stage synchronizer in
every domain that it reaches. From release 1.2 each synchronizer holds its
output until the next edge of its clock, so a domain's registers take their
reset values at the second rising edge after the input falls, and a reset
ends in a domain at the second rising edge after the input rises
(Whewellite-RTC Specification, section 8.5). The rules below apply at the
top.

.. table:: Reset rules

   ===============================  ===========================================================
   Case                             Rule or effect
   ===============================  ===========================================================
   Any reset input                  low for at least 60 ns, with every functional clock running
   Power-up                         all three inputs low together, with core_clk, pix_120,
                                    pix_90 and ring_clk running
   Release                          in any order
   Ring with core or pixel reset    refresh select back to 120 Hz, the pixel domain's
                                    configuration back to its defaults
   Ring reset alone                 register file back to its defaults; the core and
                                    pixel domains keep their set and the refresh
                                    select (release 1.2; see below for 1.0 and 1.1)
   Core or pixel reset alone        configuration and refresh select kept
   Vsync as a reset ends            a rise of ``fs_vsync_in`` sampled at the edge where a core
                                    or pixel reset ends, or a level held high across that
                                    edge, starts no frame (from release 1.8)
   Tables                           never reset
   ``scan_mode`` = 1                synchronizers bypassed, the inputs act directly
   ===============================  ===========================================================

The refresh select and the pixel domain's copy of the configuration are
reset only while ``rst_ring_n`` is low together with ``rst_pix_n`` or
``rst_core_n``. The overlap is taken at the pins, before any synchronizer, so
a ring reset that overlaps a core or pixel reset even briefly moves the pixel
tree to pix_120 at once, also in mid-frame. The top must keep such overlaps
to power-up, or stop the video first. Both refresh clocks must run during the
power-up reset, because the glitch-free mux has no reset of its own and
settles from the falling edges of each.

After power-up, the three tables are loaded over the ring, and the whole
configuration (W, H, OUT_DELAY, warp, schedule, STATE_BASE0, STATE_BASE1 and
CONTROL) is written and committed. In release 1.2 a ring reset alone later
in operation returns every shadow register to its defaults and sends
nothing: the core and pixel domains run on the set that they hold, and a
COMMIT that the pixel domain had not taken is abandoned. The next COMMIT
takes the whole shadow set, so the top must write every shadow register
again before it. In releases 1.0 and 1.1 the ring node sent the defaults
after a ring reset alone, and the domains took them at the next point
between frames (ENABLE 0, OUT_DELAY 64, refresh select back to 120 Hz); a
top using those releases must write and commit the whole configuration
again at once after a ring reset and treat the frame that follows as lost.

Up to release 1.5 ARVALID, AWVALID and WVALID can still be high, and a ring
byte can still be taken, in the first cycle of the domain's clock after its
reset falls. They are idle from the second edge. The interconnect shares
``rst_core_n`` as its ARESETn and is in reset by then, but AXI's own rule
that VALID is low throughout reset is met only from that edge.

From release 1.6 the three VALID pins are gated by ``rst_core_n`` itself.
In every release 1.10 layout the gate is part of the hand-off RTL and is
placed and routed by the flow with the other cells. Each pin must fall
within 350 ps of the fall at the block's pin at 1.0 GHz and within 302 ps at
1.05 GHz, one core period less the 650 ps AXI output delay, as the timer
reports at SS. Section 1.1 gives the worst pin of each layout. An
interconnect that samples 650 ps before each core edge then sees VALID low
from its second edge after the fall. The hand-off views carry the arc from
``rst_core_n`` to each VALID pin. The top must bring ARESETn to the
interconnect no earlier than the fall at this block's pin less the arc's
margin, and must time the arc as a path from the reset source. At the
interconnect's first edge after the fall VALID can still be high, or a pulse
shorter than the bound, and it can be falling as the edge samples it, so AW
can be seen without W. The interconnect must take no transfer from the port
once ARESETn has fallen, or clear its capture registers asynchronously. A
pulse on ``rst_core_n`` shorter than two core cycles, outside the 60 ns
minimum, would drop a waiting VALID and let it rise again between edges.
The ring and pixel outputs keep their cut at the second clock edge, because
their receivers do not share the reset (Whewellite-RTC Specification,
section 8.5).

The annotated reset runs (``make axi-reset-sim``, on the final netlist with
the sign-off's delays) cut ``rst_core_n`` at phases across the core period
with each VALID high. The latest fall of each pin after the reset's fall
at the block's pin, in run S24 on the full-size layouts, is given below.

.. table:: Latest VALID fall in the annotated reset runs (run S24, ps)

   =========  ==============  ==============  ===================  ===================
   Pin        1.0 GHz, SS     1.0 GHz, FF     1.05 GHz, SS         1.05 GHz, FF
   =========  ==============  ==============  ===================  ===================
   ARVALID    172.5           95.1            160.6                94.6
   AWVALID    136.6           71.1            161.2                92.0
   WVALID     150.4           77.9            169.4                96.5
   =========  ==============  ==============  ===================  ===================

The reset simulation of run S24 (``make reset-sim``, RTL and final netlist
of each layout) held all three resets for 100 ns from an unknown state.
Every control output was known from 60 ns after assertion, when the check
starts, to the end of the run 4 us after release.

4 Ports
=======

4.1 Budgets
-----------

The budgets below are the time outside the block, counted from the mean
clock arrival at the block's registers (section 2.2). An input must reach its
pin no later than its budget after that arrival, and must not change before
it. An output is valid at its pin its budget before the next such arrival,
and holds until that arrival. Sign-off assumes every input driven by
BUFx4_ASAP7_75t_R and every output loaded with 5 fF. Each signal port has a
buffer of its own inside the block. A weaker driver or a heavier load at the
top uses part of the outside budget.

.. table:: Outside budgets in ns

   =========================================  ==========  ==========  ==========
   Ports                                      Clock       func120     func90
   =========================================  ==========  ==========  ==========
   ``axi_*``, inputs and outputs              core_clk    0.650       0.650
   ``pixin_*``                                pixel       1.515       2.020
   ``pixout_*``                               pixel       1.347       1.796
   ``fs_vsync_in`` and ``fs_vsync_out``       pixel       1.684       2.245
   ``ring_in_*`` and ``ring_out_*``           ring_clk    10.000      10.000
   ``scan_in`` and ``scan_out`` bits 0 to 12  core_clk    0.500       0.500
   ``scan_in`` and ``scan_out`` bits 13, 14   pixel       1.684       2.245
   ``scan_in`` and ``scan_out`` bit 15        ring_clk    10.000      10.000
   =========================================  ==========  ==========  ==========

In shift mode every input other than the clocks, ``scan_mode``, ``scan_en``
and the resets, and every output, has 5.000 ns on scan_clk. The reset inputs
are not timed to a clock. Inside the block they reach their synchronizers
within 1 ns of the pins. The budgets follow the port timing of the interface
specification (Whewellite-RTC Interface Specification, section 1) and the
constraints, given here in ns for both refresh modes.

4.2 AXI4 profile
----------------

The AXI4 port is a master on core_clk with the profile below
(Whewellite-RTC Interface Specification, section 2).

.. table:: AXI4 profile

   ========================  ======================================================
   Item                      Value
   ========================  ======================================================
   ARESETn                   ``rst_core_n``
   ID                        0 on AR and AW. RID and BID are not read, so
                             responses must return in order.
   Reads                     INCR, 16-byte beats, 1 to 16 beats, never across 4 KB
   Writes                    one beat each (AWLEN 0), INCR, 16 bytes, all strobes,
                             AWVALID and WVALID raised in the same cycle
   Outstanding reads         16 bursts at most
   Outstanding writes        511 writes awaiting BRESP at most, 4 beats buffered
                             inside the block
   BREADY                    high whenever the core is out of reset
   Missing signals           no lock, cache, protection, QoS, region or user
                             signals, so the top drives them for the state buffers
   ========================  ======================================================

The block makes no AXI request while ENABLE is 0, as it is after power-up.
The read latency must stay within the specification's bound so that no line
waits for the window (Whewellite-RTC Specification, section 6.5). If reads
run late enough for the ingress FIFO to overflow, the lost pair leaves as
zero, and so does every later pair of its frame. The next frame starts as
usual and uses its target as state (Whewellite-RTC Specification, sections
3.3 and 4.3). A frame that loses every pair still takes its frame
number, so the ping-pong buffers keep following the frame count. Reads held
off for 16 frames or more make the frames begun until the core is next idle,
and the first frame begun then, use their targets as state (Whewellite-RTC
Specification, section 4.2). A frame held back by late reads keeps the
configuration that it was accepted with. A COMMIT made meanwhile moves
REFRESH_90 and OUT_DELAY at the next blank as usual, and its other fields
apply from the first frame accepted after they are taken, in the first blank
after the core has begun every waiting frame (Whewellite-RTC Interface
Specification, section 4.3).

The encoder writes one beat per 16 pixels, at most one every 16 core cycles,
into a buffer of four beats. If AW or W stalls long enough for the buffer to
fill, the rest of the frame's state is dropped and the next frame uses its
target as state (Whewellite-RTC Specification, section 7.4).

4.3 State buffers of the two eyes
---------------------------------

Each instance reads one state buffer and writes the other in every frame, and
swaps them at the next. A buffer is W x H bytes, 4 MiB at 2048 x 2048. Both
instances come out of reset with STATE_BASE0 = 0x0000_0000 and
STATE_BASE1 = 0x0040_0000, so software must give the two eyes four distinct
buffers that do not overlap, each 16-byte aligned, before it sets ENABLE. A
frame whose STATE_BASE0 or STATE_BASE1 differs from the frame before uses
its target as state (Whewellite-RTC Specification, section 4.3). With a pose
whose base row moves one row per line, each frame reads and writes W x H
bytes, about 503 MB/s each way per eye at 2048 x 2048 and 120 Hz.

The two instances sit on one register ring. A packet reaches an instance by
its hop count, so neither instance needs a strap (Whewellite-RTC Interface
Specification, section 3.1).

5 Scan
======

Full scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, none crossing
a domain. The reset synchronizers and the glitch-free mux's registers are not
on the chains. ``scan_mode`` is held at 1 for the whole test. It makes every
test clock mux pass scan_clk, forces the pixel mux to its 120 Hz input and
bypasses the reset synchronizers. ``scan_en`` = 1 shifts. Every register then
runs on scan_clk, 100 MHz, and the resets must be held high while the chains
shift. The scan flops have only an inverted output, so the polarity of a
chain follows from its stitching and is given per build.

The chains are allotted by register count, 13 to the core, two to the pixel
domain and one to the ring, so that no chain is more than 10% over the mean.
Each layout stitches its own chains. Its build writes their table to
``scan_chains.txt`` and the scan simulation (``make scan-sim`` on the final
netlist) their polarity to ``sim/scan/chain_polarity.txt``, both in the
layout's build folder (for example ``build/whewellite_rtc_full``). The
chains of release 1.0's layout (run S6) are listed below as an example.

.. table:: Scan chains (run S6)

   =====  ======  ======  =============
   Chain  Domain  Length  Polarity
   =====  ======  ======  =============
   0      core    816     non-inverting
   1      core    816     non-inverting
   2      core    816     non-inverting
   3      core    816     non-inverting
   4      core    815     inverting
   5      core    816     non-inverting
   6      core    816     non-inverting
   7      core    816     non-inverting
   8      core    815     inverting
   9      core    816     non-inverting
   10     core    816     non-inverting
   11     core    816     non-inverting
   12     core    815     inverting
   13     pixel   488     non-inverting
   14     pixel   488     non-inverting
   15     ring    844     non-inverting
   =====  ======  ======  =============

The chains hold 12,425 registers. The scan simulation of run S6 shifted every
chain through and found the pixel clock equal to scan_clk at every sample.
Capture (``scan_mode`` = 1, ``scan_en`` = 0) is not a timed mode, so capture
timing at scan_clk has not been analysed.

6 Power
=======

6.1 Supply pins and grid
------------------------

The block has one supply, VDD and VSS. Its pins are the M9 straps of its grid,
and the top's M8 and M9 straps must lie on the block's. Both layers have
1.6 um straps at a pitch of 21.6 um per net, 2.0 um from the core edge for
VSS and 10.8 um further for VDD. M8 runs east to west and M9 north to south.
The positions below are strap centres from the block's lower-left corner in
its own orientation. A mirrored placement moves them.

.. table:: Top grid over the block

   =====  ======================  =====  =====================================
   Layer  Direction               Net    Strap centres (um)
   =====  ======================  =====  =====================================
   M8     east to west            VSS    y = 4.16 + 21.6 k, k = 0 to 6
   M8     east to west            VDD    y = 14.96 + 21.6 k, k = 0 to 6
   M9     north to south (pins)   VSS    x = 4.16 + 21.6 k, k = 0 to 10
   M9     north to south (pins)   VDD    x = 14.96 + 21.6 k, k = 0 to 9
   =====  ======================  =====  =====================================

The M9 pins run from y = 2.151 um to 153.369 um. Below M8 the block has
straps on M5, M6 and M7 and rails on M1 and M2 (Whewellite-RTC
Specification, section 11.4).

6.2 Workload power and static drop
----------------------------------

The workload power and static drop of each release 1.10 layout are given in
section 1.1. Both rest on the macro clock gates of ECO 3, whose effect is
shown here by sign-off of run S13. It gives ECO 3 a workload power of
38.9 mW at TT, against 58.1 mW for ECO 2 and the earlier layouts. The
workload bench runs in func120 on the final netlist. ECO 3 gates each macro
clock by the macro's access enable, so the macros' clock pins toggle only in
cycles with an access. The split is given below.

.. table:: Workload power at TT, run S13 (mW)

   ==============================  ======  ======
   Part                            ECO 2   ECO 3
   ==============================  ======  ======
   Macros, Liberty power           27.05    7.99
   Macros, specification's figure  19.10   19.10
   Registers                        6.36    6.36
   Clock tree and clock gates       3.55    3.37
   Other logic                      2.05    2.05
   Total                           58.11   38.86
   ==============================  ======  ======

The macros' Liberty models charge their clock energy on every edge whatever
the enable. A real macro spends less in a cycle without access, so the
saving in silicon is smaller than these figures show. The macros' fixed
figures (2.5 mW per 256 x 128 macro, 0.8 mW per 64 x 64 macro) are the
specification's and do not change.

The static drop of ECO 3 is 0.90% (6.3 mV) on VDD and 0.71% (5.0 mV) on
VSS, both worst at the egress FIFO macro at the east edge, against the limit
of 2% per rail (ECO 2: 1.68% and 1.37%). The figure is an estimate resting
on these assumptions:

- static analysis only, at TT and 0.7 V,
- the workload power above, from the bench run without cell delays and
  without glitches,
- each SRAM at its Liberty power for that activity plus the specification's
  figure, which is added on top,
- ideal sources on the M9 pin shapes, 10 for VDD and 11 for VSS.

The top's own drop from its bumps to these pins adds to the block's, so the
chip's budget must be shared out between the two levels.

7 Timing views and what was not analysed
========================================

The SRAMs have typical Liberty views only. Every timing run of the block,
sign-off and the hand-off views included, uses the typical view at SS, TT and
FF alike and derates the macros' cell delays by 10% either way instead of 5%
(Whewellite-RTC Specification, section 11.1). Paths through the SRAMs in the
hand-off Liberty views, and every slack and arrival that rests on them, are
therefore estimates.

The smallest setup slack at SS and the smallest hold slack at FF of each
layout at sign-off are given in section 1.1. The path from ``rst_core_n`` to
the VALID pins keeps 173.7 ps to its bound at 1.0 GHz and 104.3 ps at
1.05 GHz, and is not the worst path of either full-size layout. Timing of
the block flat inside a top, with the top's wires beside it, can read hold a
few ps lower than the block alone, so the top should time the block flat
before it relies on the views' hold margins at the ports.

The analyses below were not run in sign-off, and the top must cover them
where it needs them.

.. table:: Not analysed

   ==========================  ========================================================
   Analysis                    State
   ==========================  ========================================================
   Crosstalk                   Not analysed. Timing used extracted parasitics with no
                               delay change from switching neighbours and no glitch
                               noise. From the clock tree on, the layout flow's repair
                               left crosstalk out as well.
   Electromigration            Not analysed. The static drop run writes each supply
                               segment's current, but no current-density limit was
                               applied to supply, clock or signal wires.
   Dynamic drop                Not analysed. Only the static drop was computed, and
                               the block holds no decoupling cells.
   Scan capture timing         Not analysed (section 5).
   Hand-off views              Checked by ``make check-views`` against the final
                               layout and the block's own port timing (run H1 on
                               the S3 layout, and in every ``make signoff``). Shift
                               mode has no timing view.
   ==========================  ========================================================

8 Spare cells
=============

Every release 1.10 layout holds spare cells, so that a later fix can be made
in metal and vias alone. The spares are placed with the standard cells
before the clock tree, each piece in the free span nearest its cluster's
anchor, and every register lies within 25 um of a cluster (Whewellite-RTC
Specification, sections 11.6 to 11.8). The layouts hold the spares below.

.. table:: Spare cells by layout

   ===================  ===============================  ======  ========  =================
   Layout               Plan                             Spares  Clusters  Farthest register
   ===================  ===============================  ======  ========  =================
   1.0 GHz (full)       ``flow/full_spare_plan.txt``     645     35        23.3 um
   1.05 GHz (full1050)  ``flow/full_spare_plan.txt``     645     35        23.8 um
   Compact              ``flow/compact_spare_plan.txt``  605     33        22.1 um
   ===================  ===============================  ======  ========  =================

The full-size layouts take the clusters of ECO 5's plan without its six
route clusters, which stood ready for a VALID cut in metal. That cut is now
in the RTL (section 3). No metal ECO has been applied to a release 1.10
layout, and every spare is free.

Every spare is named ``spare_<cluster>_<nn>``, numbered from 00 in the order
of its kind's mix, and is marked dont_touch. Its inputs sit on the tie net
of its piece, ``spare_<cluster>_<piece>_tie_lo`` (the set and reset of the
reset flop on ``spare_<cluster>_<piece>_tie_hi``), and its outputs are open.
``make spare-check`` lists every cluster with its place, its cells by master
and the distance from each register to the nearest cluster, in
``build/<layout>/reports/spare_check.txt``. The placement stage writes the
map of clusters and pieces to ``reports/spare_map.txt`` in the same folder.

A later metal ECO uses a spare as ECO 6 once used ten of them on its own
layout (``flow/eco_axi_valid.tcl``). The spare's inputs are taken off the
tie net and joined to the new nets, its output drives the new load, and only
the nets whose pins changed are routed again, with every other wire held.
The tie nets that lose a pin are among those nets. The clusters at the AXI
handshake pins hold two more BUFx4 and two more AND2x2 in SLVT for fast
paths to those pins. A fix that needs a flop takes SDFHx1 (no reset) or
DFFASRHQNx1 (asynchronous set and reset), whose clock pin must then join a
leaf net of the clock tree. That changes the tree's load, so the skew and
hold of that leaf must be checked again.
