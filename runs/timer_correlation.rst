.. ---------------------------------------------------------------------------
.. timer_correlation.rst  Flow timer settings against sign-off timing
.. ---------------------------------------------------------------------------

=============================================
Flow timer against sign-off on the S3 layout
=============================================

1 Layout and method
===================

The routed S3 layout of ``whewellite_rtc`` was timed by the flow's timer under
four settings of the router's sign-off aim, and each endpoint's slack was
compared with the sign-off's static timing of the same layout. Run T1 is
``make timer-compare`` with ``TIMER_DB`` set to the S3 database and
``TIMER_SIGNOFF`` to the S3 sign-off folder. It covers the modes func120,
func90 and shift at SS, TT and FF.

Each flow session reads one corner's libraries, the database, the mode's
constraints and the platform's wire values, sources the setting's hook,
extracts the routed wires with the platform's rules and reads the SPEF back,
as the ECO and final stages do. Sign-off extracts the layout again with via
resistances of its own and times it in plain OpenSTA with the same
constraints and derates (5% either way, 10% on the SRAM macros). Sign-off
also reads the clock gates' Liberty without the conditions on their enable
arcs, which the flow keeps.

The settings below were compared. Each is given by a hook that is sourced
after the constraints, and the hooks of the two new settings stand in
``tools/``.

.. table:: Timer settings

   ===========  ==============================  =========================================
   Setting      Hook                            Meaning
   ===========  ==============================  =========================================
   off          route hook of the flow          aim off, as the stages after placement
                                                run now, with the margins of the flow
   placed       ``timer_aim_placed.tcl``        sign-off by tables alone, every factor 1
   plain        ``timer_aim_plain.tcl``         sign-off by tables on routed wires, which
                                                adds the resistance within cell pins
   placement    layout hook of the flow         default aim with crosstalk, as placement
                                                runs
   ===========  ==============================  =========================================

A difference is the flow's slack minus the sign-off's slack at the same
endpoint, so a negative difference is pessimism and a positive one optimism.
Each endpoint takes its worst slack over all path groups.

2 Results
=========

The placed setting gave exactly the figures of off in every mode and corner,
and func90 gave the figures of func120, because the worst paths of both lie
in the core_clk domain. The tables below therefore show func120 and shift.

2.1 Worst slack
---------------

The worst slack per mode, corner and check is given below in ps.

.. table:: Worst slack (ps), run T1

   =======  ======  =====  ========  ======  ======  =========
   Mode     Corner  Check  Sign-off  off     plain   placement
   =======  ======  =====  ========  ======  ======  =========
   func120  SS      setup  34.0      27.2    26.8    -108.4
   func120  SS      hold   25.3      26.8    26.5    -37.1
   func120  TT      setup  123.5     122.0   121.6   94.3
   func120  TT      hold   14.1      14.7    14.6    -38.8
   func120  FF      setup  161.4     155.4   155.0   132.2
   func120  FF      hold   7.3       7.6     7.6     -38.0
   shift    SS      setup  3938.1    3934.7  3924.9  3776.6
   shift    SS      hold   25.3      26.8    26.5    -35.4
   shift    TT      setup  4180.4    4177.4  4170.6  4058.0
   shift    TT      hold   14.1      14.7    14.6    -30.8
   shift    FF      setup  4308.9    4312.4  4306.7  4243.9
   shift    FF      hold   7.3       7.6     7.6     -35.1
   =======  ======  =====  ========  ======  ======  =========

2.2 The 100 worst endpoints
---------------------------

Over the sign-off's 100 worst endpoints of each check, the table gives the
mean difference, the worst pessimism and the worst optimism, in ps. Every
one of these endpoints was timed by the flow.

.. table:: Mean, worst pessimism and worst optimism over the 100 worst endpoints (ps), run T1

   =======  ======  =====  ====================  ====================  =======================
   Mode     Corner  Check  off                   plain                 placement
   =======  ======  =====  ====================  ====================  =======================
   func120  SS      setup  -11.8 / -15.8 / -5.5  -12.1 / -16.1 / -5.7  -54.0 / -155.6 / -40.1
   func120  SS      hold   0.5 / -0.8 / 2.5      0.4 / -0.9 / 2.4      -9.4 / -31.3 / -4.7
   func120  TT      setup  -1.9 / -3.9 / 2.6     -2.2 / -4.2 / 2.3     -29.5 / -32.5 / -23.8
   func120  TT      hold   0.6 / -0.4 / 1.5      0.5 / -0.5 / 1.4      -6.4 / -22.2 / -4.2
   func120  FF      setup  -5.7 / -6.7 / -1.5    -6.0 / -7.1 / -1.8    -28.6 / -30.4 / -23.4
   func120  FF      hold   0.4 / -0.3 / 1.0      0.3 / -0.5 / 0.9      -6.2 / -13.9 / -4.4
   shift    SS      setup  -1.0 / -13.1 / 1.5    -11.1 / -20.3 / 1.3   -118.7 / -170.7 / -79.6
   shift    SS      hold   0.5 / -0.8 / 2.5      0.4 / -0.9 / 2.4      -7.3 / -17.4 / -4.2
   shift    TT      setup  -1.5 / -10.3 / 0.0    -8.3 / -14.6 / -0.1   -96.2 / -138.2 / -66.6
   shift    TT      hold   0.5 / -0.4 / 1.5      0.5 / -0.5 / 1.4      -5.4 / -8.9 / -4.0
   shift    FF      setup  4.6 / -2.8 / 6.6      -0.7 / -5.7 / 6.4     -59.1 / -85.7 / -41.5
   shift    FF      hold   0.4 / -0.3 / 1.0      0.3 / -0.5 / 0.9      -5.5 / -8.3 / -4.1
   =======  ======  =====  ====================  ====================  =======================

2.3 Hold near the margin and hold repair
----------------------------------------

Hold repair after routing pads every endpoint under 4 ps of slack by the
flow's timer, at SS and FF. The next table takes the endpoints under 50 ps of
hold slack at sign-off and counts those that the flow reads optimistic by
more than that margin, with the worst optimism among them in ps. The last
column counts the endpoints that the flow would repair although sign-off
meets them. No setting missed an endpoint that sign-off puts under the
margin.

.. table:: Hold near the margin and repairs that sign-off does not need, run T1

   =======  ======  =========  ===========  =============  ==============  =======
   Mode     Corner  Setting    Under 50 ps  Beyond margin  Worst optimism  Repairs
   =======  ======  =========  ===========  =============  ==============  =======
   func120  SS      off        6306         3              4.8             0
   func120  SS      plain      6306         3              4.7             0
   func120  SS      placement  6306         0              -3.9            68
   func120  TT      off        16928        13             7.8             0
   func120  TT      plain      16928        8              7.6             0
   func120  TT      placement  16928        0              -3.9            174
   func120  FF      off        21388        10             8.3             0
   func120  FF      plain      21388        10             8.3             0
   func120  FF      placement  21388        0              -4.1            2773
   shift    SS      off        6348         2              4.8             0
   shift    SS      plain      6348         2              4.7             0
   shift    SS      placement  6348         0              -2.7            40
   shift    TT      off        17522        55             7.8             0
   shift    TT      plain      17522        31             7.6             0
   shift    TT      placement  17522        0              -2.6            63
   shift    FF      off        22318        12             8.3             0
   shift    FF      plain      22318        10             8.3             0
   shift    FF      placement  22318        0              -2.9            1843
   =======  ======  =========  ===========  =============  ==============  =======

A few lines of the comparer's output for func120 at FF:

.. code-block:: text

   mode     corner check setting       WNS sign-off   mean  pess.   opt.   near   opt. >marg. <marg.     so  extra missed
   func120  FF     hold  off           7.6      7.3    0.4   -0.3    1.0  21388    8.3     10      0      0      0      0
   func120  FF     hold  plain         7.6      7.3    0.3   -0.5    0.9  21388    8.3     10      0      0      0      0
   func120  FF     hold  placement   -38.0      7.3   -6.2  -13.9   -4.4  21388   -4.1      0   2773      0   2773      0
   PASS every table and report read

3 Findings
==========

The off, placed and plain settings predict sign-off to within a few ps.
Over the 100 worst endpoints of the functional modes, setup is read
pessimistically by 5.5 to 16.1 ps at SS and by 1.5 to 7.1 ps at FF. The flow's timer thus already holds a good part of
what the route setup margin of 10 ps stands in for. Hold is read slightly
optimistic by all three settings, by 0.3 to 0.6 ps on average and by at most
2.5 ps over the 100 worst endpoints. Among all endpoints under 50 ps the
optimism reaches 8.3 ps, which is more than the 4 ps margin. These endpoints
have 15.8 ps or more of hold slack at sign-off (read from the same tables
outside the comparer), so none of them is at risk on this layout.

The plain setting lowers hold slack by up to 0.4 ps against off. At TT it
cuts the endpoints read optimistic beyond the margin from 13 to 8 in the
functional modes and from 55 to 31 in shift, and at FF in shift from 12 to
10. It costs 0.3 to 0.4 ps of functional setup slack and about 10 ps of mean
setup slack in shift, where the slack is near 4 ns.

The placement setting is the only one without optimism at hold, but it
lowers the hold WNS by 46 to 64 ps. Hold repair under it would pad
2,773 endpoints at FF in the functional modes and 1,843 in shift that
sign-off meets, and it reads setup at SS 142 ps below sign-off. Under off,
placed and plain, hold repair would pad no endpoint that sign-off meets.

4 Choice
========

The flow keeps the aim off after placement, with its own margins (15 and
5 ps behind the tree, 10 and 4 ps after routing). Of the settings that add no
hold repair that sign-off does not need, off reads setup with the least
pessimism. The plain setting reads hold a fraction of a ps lower and cuts
the endpoints read optimistic beyond the margin at TT, but every one of
them has 15.8 ps or more of hold slack at sign-off, and it reads shift setup
10 ps lower on average. Neither difference moves a repair on this layout.
The plain setting remains the one to take if a later layout shows hold
optimism at an endpoint near the margin.

The placement setting (the aim as placement runs it) is kept for placement
alone. Behind the tree it would pad 2,773 endpoints at FF in the functional
modes and 1,843 in shift that sign-off meets.

5 Not checked
=============

The comparison covers one routed layout. The effect of the plain setting on
the repairs of the clock-tree, routing and ECO stages was not measured,
because no layout was built under it. The setup pessimism at SS (7 ps in
WNS, 12 ps on average) was not traced beyond the differences in extraction
and clock-gate Liberty named in section 1.
