.. ============================================================================
.. crosstalk.rst : crosstalk bound and glitch screen of release 1.4's layout
.. ============================================================================

=================================
Crosstalk bound and glitch screen
=================================

1 Method
========

Run 35 is ``make check-si`` on the final layout of release 1.4 (runs 30 to
34, commit 5ce5028), with sign-off's runs of both grades from run 34. The plan
(section 10.4) derives the bound. The layout was extracted with the kit's
rules and the platform's via resistances twice, at the default coupling
threshold, as sign-off extracts, and at a threshold of zero. Each grade was
timed in one session a corner (SS, FF) with both modes, sign-off's SDC,
derates and reference registers, four sessions side by side at 2 threads,
8 minutes in all. The tools allow no session for a whole grade: with both
corners' Liberty loaded, the timer matches the fast cells to the slow ones by
their arcs and warns that the fast full adders and exclusive-or gates carry
arcs that the slow ones lack (STA-1111), so each corner has its own session.
The stage delays of the victim lists are the same at both grades, and the
lists are taken at 680 ps over both modes.

Each session has four scenes a mode. ``so`` is factor 1 on the default
extraction, ``f1`` factor 1 on the zero-threshold one, ``xt`` the bound (the
late side from a copy with every coupling capacitor doubled, the early side
at factor 0), and ``f0`` factor 0 on both sides, which gives the setup credit
that stands. The timer's SPEF reader takes a factor of 0 but reads 0.5, 2 and
3 back as 1, which the capacitance read-back showed at the first attempt, so
the late side is read from the doubled copy (``scripts/si_scale_spef.py``).

The zero-threshold extraction lists 44.24 pF of coupling over all nets'
sections beside 40.04 pF to ground, so coupling is 52% of the wire
capacitance. The default extraction keeps a dropped coupling capacitor as a
ground capacitor on one of its two nets only, and holds 81.92 pF where the
zero threshold holds 84.28 pF (net ``*4``, ``clk_fill``, lacks its 0.38 aF
capacitor to net ``*68208``, which holds it as ground).

2 Factor 1 and the read-back
============================

The following table gives the worst slack in ps of each mode and corner:
sign-off's (run 34), factor 1 on the analysis's own default extraction,
factor 1 on the zero threshold, the bound with the timer's credit, and the
bound with the coupling on the shared clock path taken off again at setup.

.. code-block:: text

   grade    mode  corner check  sign-off  own rc  zero thr    bound  adjusted
   ntd      func  SS     setup     63.49   63.49     57.58  -165.42   -209.78
   ntd      func  SS     hold      24.19   24.19     24.19   -39.53    -39.53
   ntd      shift SS     setup    371.07  371.07    368.13   331.37    331.37
   ntd      shift SS     hold      24.19   24.19     24.19   -24.03    -24.03
   ntd      func  FF     setup    205.30  205.30    204.80   157.95    157.95
   ntd      func  FF     hold       5.68    5.68      6.51   -27.87    -27.87
   ntd      shift FF     setup    533.78  533.78    532.79   504.33    504.33
   ntd      shift FF     hold       5.68    5.68      6.51   -23.09    -23.09
   ntd_1g6  func  SS     setup      8.49    8.49      2.58  -220.42   -264.78
   ntd_1g6  shift SS     setup    316.07  316.07    313.13   276.37    276.37
   ntd_1g6  func  FF     setup    150.30  150.30    149.80   102.95    102.95
   ntd_1g6  shift FF     setup    478.78  478.78    477.79   449.33    449.33

Hold does not depend on the period, and the 625 ps grade's hold rows equal
those of 680 ps. Factor 1 on the own extraction repeats sign-off to 0.01 ps
in every row. The zero threshold reads up to 5.9 ps less setup, which is the
capacitance that the default extraction leaves out. In every scene the summed
net capacitance on the late side of ``xt`` is 44,236.6 fF over factor 1's, and
on the early side and in ``f0`` 44,236.6 fF under it, as the factors require.

3 The bound
===========

At the bound no grade meets setup at SS, and hold misses at SS and FF in both
modes. The following table gives the worst slack of each path group in ps at
680 ps, at factor 1 on the default extraction and at the bound with the
timer's credit.

.. code-block:: text

   mode  corner group                         factor 1    bound
   func  SS     max_delay/setup clk_core         63.49  -165.42
   func  SS     max_delay/setup clk_fill        342.57   325.55
   func  SS     max_delay/setup path delay      330.40   257.14
   func  SS     min_delay/hold clk_core          24.19   -39.53
   func  SS     min_delay/hold clk_fill          36.31    22.34
   shift SS     min_delay/hold clk_core          24.19   -24.03
   func  FF     min_delay/hold clk_core           5.68   -27.87
   func  FF     min_delay/hold clk_fill           7.89     2.90
   shift FF     min_delay/hold clk_core           5.68   -23.09
   shift FF     min_delay/hold clk_fill          15.01     8.85

Setup misses at 1,498 endpoints at 680 ps and 5,544 at 625 ps after the
adjustment. The worst path at 625 ps runs from ``u_cb_fetch.direct[4]`` to the
scan input of ``direct[2]`` through five x1 and x2 stages whose wires carry 11
to 25 fF at the bound, with slews of 166 to 233 ps and 128 to 164 ps a stage.
Its launch clock arrives at 348 ps and its capture clock at 236 ps after the
edge. The timer credits 77.3 ps of that on the path they share, of which
44.4 ps is coupling that the analysis takes off again. Hold misses at 79
endpoints at SS and 692 at FF in the func mode, worst at the request inputs
into ``u_sched.slot_coord``, whose budget counts from a reference register
that the bound moves early while the capture clock moves late. In the shift
mode the worst misses are at SE pins that ``scan_en`` drives.

The stages that the bound slows most at SS are x1 inverters and buffers of
the repair on long M4 to M6 wires, 63 to 102 ps each with coupling ratios of
0.5 to 0.9. At FF the early side speeds stages by at most 12.7 ps, most of
them clock nets. The following lists give the twenty nets whose stage (driver
and wire) the bound changes most on the worst 200 paths of each group, at
680 ps, with the coupling ratio (coupling over coupling and ground), the
driving cell and the layer that carries most of the net's wire.

.. code-block:: text

   slowed at SS (ps)  ratio  driver                     layer  net
              101.62   0.68  INVx1_ASAP7_75t_R          M6     net2218
               92.77   0.56  INVx1_ASAP7_75t_R          M2     net8620
               92.03   0.59  INVx1_ASAP7_75t_R          M4     net2169
               85.87   0.70  INVx1_ASAP7_75t_R          M4     net8623
               84.15   0.49  AO32x1_ASAP7_75t_R         M4     _017512_
               77.71   0.62  INVx1_ASAP7_75t_L          M4     net5110
               74.80   0.59  INVx1_ASAP7_75t_R          M4     net5112
               70.50   0.89  AO32x1_ASAP7_75t_R         M4     _057876_
               68.97   0.66  BUFx3_ASAP7_75t_L          M7     net1355
               68.45   0.54  BUFx2_ASAP7_75t_R          M6     net6738
               67.65   0.83  OA332x1_ASAP7_75t_R        M7     _047130_
               65.98   0.72  INVx2_ASAP7_75t_R          M6     net8624
               65.07   0.56  INVx1_ASAP7_75t_R          M6     net7051
               65.03   0.64  AND3x2_ASAP7_75t_R         M6     _018022_
               64.87   0.56  BUFx3_ASAP7_75t_R          M4     net1
               64.34   0.66  INVx1_ASAP7_75t_R          M4     net331
               63.50   0.63  BUFx16f_ASAP7_75t_R        M6     net2735
               62.99   0.68  BUFx2_ASAP7_75t_SL         M2     net6419
               62.83   0.67  INVx1_ASAP7_75t_R          M5     net896
               62.62   0.85  INVx1_ASAP7_75t_R          M4     net6444

.. code-block:: text

   sped up at FF (ps)  ratio  driver                     layer  net
                12.70   0.56  BUFx2_ASAP7_75t_SL         M4     net6422
                10.36   0.49  BUFx6f_ASAP7_75t_SL        M6     clknet_leaf_55_clk_core
                 8.99   0.18  BUFx2_ASAP7_75t_R          M3     net8975
                 8.84   0.41  BUFx16f_ASAP7_75t_SL       M6     clknet_leaf_29_clk_core
                 7.65   0.40  BUFx16f_ASAP7_75t_SL       M6     clknet_6_4__f_clk_core
                 7.62   0.60  BUFx6f_ASAP7_75t_SL        M4     clknet_leaf_58_clk_core
                 7.38   0.52  BUFx6f_ASAP7_75t_SL        M6     clknet_3_4_0__016763_
                 7.29   0.60  BUFx6f_ASAP7_75t_SL        M6     clknet_2_1_0__016763_
                 7.21   0.45  BUFx16f_ASAP7_75t_SL       M7     clknet_6_0__f_clk_core
                 6.77   0.39  BUFx12_ASAP7_75t_SL        M7     clknet_0__016888_
                 6.62   0.43  BUFx12_ASAP7_75t_SL        M7     clknet_0__016886_
                 6.59   0.36  BUFx12_ASAP7_75t_SL        M7     clknet_0__016884_
                 6.58   0.63  BUFx12_ASAP7_75t_SL        M6     clknet_0__016763_
                 6.52   0.50  BUFx16f_ASAP7_75t_SL       M6     clknet_leaf_9_clk_core
                 6.52   0.39  BUFx16f_ASAP7_75t_SL       M6     clknet_leaf_19_clk_core
                 6.47   0.53  BUFx16f_ASAP7_75t_SL       M7     clknet_5_0__f_clk_core
                 6.34   0.35  BUFx12_ASAP7_75t_SL        M7     clknet_0__016910_
                 6.23   0.35  BUFx12_ASAP7_75t_SL        M7     clknet_0__016889_
                 6.16   0.38  BUFx6f_ASAP7_75t_SL        M4     clknet_leaf_23_clk_core
                 6.14   0.24  BUFx6f_ASAP7_75t_SL        M7     clknet_2_0__f__016873_

4 Clock tree
============

The following table gives the func mode's clock nets by level, with their
coupling ratio and the bound's change of each stage's delay, late at SS and
early at FF. Trunk nets carry the tree's spacing rule.

.. code-block:: text

   level   nets  ratio mean  ratio max  late SS mean  max   early FF mean   max
   trunk     37        0.38       0.60          2.68  5.37          -1.10  -2.26
   branch   108        0.38       0.60          1.69  4.73          -0.77  -2.37
   leaf      16        0.33       0.57          1.73  4.33          -0.74  -1.91
   gated   1578        0.33       0.83          1.47  9.20          -0.65  -5.08

At SS the mean late arrival at the core registers moves from 295.1 to
319.4 ps, the 140 port registers stay within 13.3 ps of it (11.3 ps at
factor 1, bar 30 ps), and the largest sink slew rises from 36.5 to 42.8 ps
(bar 60 ps, judged at TT by sign-off). At FF the figures are 188.8 to
202.7 ps, 11.8 ps and 28.7 ps.

5 Fixes tried
=============

Three fixes were tried from the causes above, a repair of the cells on the
failing paths, a spacing rule on the clock nets, and the most that a
refinement of the clock nets' factors can give. None meets the bound, so the
layout of release 1.4 stays, and the misses are listed.

5.1 Repair at the bound
-----------------------

Run 36 is ``make si-eco THREADS=8`` (``eco/crosstalk.tcl``, about 3 minutes)
on release 1.4's routed database at 625 ps. It extracts with a threshold of
zero, times the four scenes at the bound, repairs hold at a 2 ps margin and
setup at SS towards a 25 ps margin, swaps registers on late paths to their
SLVT twin where their own hold slack exceeds 10 ps, and routes incrementally,
in two rounds, with every unchanged cell and every spare locked. The router's
own extraction lists 12.5% less coupling than sign-off's, and a repair closed
on it missed by -25.5 ps setup and -9.4 ps hold on sign-off's, so each round
extracts with ``scripts/si_extract.tcl``. The following table gives its
figures at the bound with the timer's credit, on that extraction.

.. code-block:: text

   scene     setup before   setup after   hold before   hold after
   func SS   -220.6 (3880)   -6.7 (82)    -37.1 (78)    -24.2 (10)
   func FF   +104.4          +123.3       -26.6 (727)   -15.7 (31)
   shift SS  +270.7          +270.7       -21.6 (132)    +5.3
   shift FF  +449.4          +458.2       -23.1 (812)    -6.4 (3)

It added 5,470 cells (3,129 hold buffers, 2,341 repair buffers), resized
7,077 (3,345 registers to SLVT), moved 24 and changed no spare and no tree
cell, with no router or antenna violation. ``make si-timing`` on its layout
(run 36's analysis) gives the following, in ps.

.. code-block:: text

   figure                        680 ps            625 ps
   setup SS, factor 1             +73.5             +18.5
   setup SS, bound, adjusted       +4.0             -45.1   (-9.4 with the timer's credit)
   hold SS, bound                 -26.6             -26.6
   hold FF, bound                 -16.8             -16.8   (shift mode -3.0)

The repair meets the setup bound at 680 ps only. At both grades the coupling
on the shared clock path, which resizing the data path cannot change, takes
35.7 to 41.6 ps off the timer's figure.
The hold ends left are the request inputs into ``u_sched.slot_coord`` and
``slot_net_q``, where a buffer costs more setup than it gains hold
(``slot_net_q[0]``: +26.5 ps setup against -24.2 ps hold at SS, its capture
clock 74 ps after the reference register's). Utilization rose from 65.35%
to 66.75% against the floorplan check's 66%, and SLVT to 20.5% (bar 32%).
The layout misses the bound and the utilization limit, so it is not
delivered.

5.2 Spacing of the clock nets
-----------------------------

Run 37 gave the 1,348 clock nets without a rule a double-spacing rule on M2
to M7 and rerouted only them on release 1.4's database with every cell
locked (``eco/clock_spacing.tcl``, ``make si-spacing``, 16 s). Detailed
routing ended with no violation, and the clock wires grew by 9.3%. The bound
got worse: setup at SS -225.0 ps at 680 ps (from -209.8) and -280.0 ps at
625 ps, hold -39.1 ps at SS and -28.4 ps at FF. The router already keeps
clock wires off the neighbouring tracks (7 to 11% of their length on M3 and
M4 had a wire one track away, none after), so the coupling that remains
comes from two tracks away and from the layers above and below, which a
spacing rule does not reach, and the longer wires add ground capacitance.
The tree's own trunk rule is drawn as taper on every M5 and M7 wire, so the
upper tree has no effective spacing either. Leaves need no spacing rule,
and shielding is not available in the tools.

5.3 Clock nets held at factor 1
-------------------------------

A refinement from switching windows may hold a neighbour at factor 1 where it
cannot switch during its victim's transition (plan, section 10.4). Its most
for the clock is every clock net at factor 1 on both sides, whatever its
neighbours do. Run 38 timed that with ``make si-timing
SI_KEEP=FILE``, the 1,739 clock nets of ``clock_nets.tsv`` held at factor 1
(2,054 fF of the listed coupling), which also takes the setup credit's
coupling part to zero. Setup at SS still misses by 141.7 ps at 680 ps and
196.7 ps at 625 ps, at the same endpoints, so the data nets' coupling alone
breaks setup and no refinement of the clock can meet it. Hold passes at SS
(+8.6 ps) and misses at FF by 1.07 ps at three SRAM write-data and request
inputs, so the clock's coupling makes nearly all of the hold misses. A
refinement of the data nets from switching windows was not built, and was
judged unpromising without a measurement, since a net on a worst path
carries paths of many lengths, whose window at the bound spans most of the
cycle, as do its neighbours'.

6 Glitch screen
===============

The glitch screen (plan, section 10.5) ran on the same extraction with the
1.47 GHz constraints. Its figures hold for both grades, because the layout,
the slews and the noise margins do not depend on the core period. Finding
the nets and the slews took 1 min 45 s in three one-thread sessions, the
noise margins 11 min 47 s with four ngspice jobs (5,022 states of 78
receiver pins and levels at three corners and 59 holding runs of 29 driver
cells), and the screen 12 s.

.. code-block:: text

   clock: 1739 nets, 6956 screens, nets over the limit: 173
   gated: 1615 nets, 1615 screens, nets over the limit: 140
   reset: 13 nets, 26 screens, nets over the limit: 1
   scan_en: 948 nets, 1896 screens, nets over the limit: 70
   si_glitch: 2700 nets, 10493 screens, 244 nets and 837 screens over the limit

The worst net of each class is given in the following table.

=======  =====  ====  ======================  =====  =====  ==========  ==========  ===========
Class    Nets   Over  Worst net               Mode   Level  Bound (mV)  Limit (mV)  Margin (mV)
=======  =====  ====  ======================  =====  =====  ==========  ==========  ===========
clock    1,739  173   clknet_2_1__f__016891_  func   low    536.9       233.0       -303.9
gated    1,615  140   clknet_2_1__f__016891_  func   low    536.9       233.0       -303.9
reset    13     1     net9345                 shift  high   265.9       249.0       -16.9
scan_en  948    70    net8624                 func   low    540.9       209.5       -331.4
=======  =====  ====  ======================  =====  =====  ==========  ==========  ===========

Charge sharing sets 804 of the 837 failing bounds. The failing nets have 26%
to 70% of their capacitance to signal nets that switch in the same mode, and
the worst clock net, a BUFx4 branch, has 5.9 fF of its 8.5 fF there. The
holding driver's drain gives no relief, because the neighbours' edges (full
swing in 1.7 to 18 ps) are far faster than the nets' holding time constants
(median 26 ps with the SS tables). The limits of the failing nets are set
mostly by SLVT buffer inputs held low (233 mV on 146 nets), the clock gate's
SE held low (209.5 mV on 37 nets) and the SLVT scan flip-flop's SE
(193.5 mV on 11 nets). The failing scan-enable nets are long branches of the
tree (up to 4.2 kohm of wire) driven by RVT repair buffers and inverters
(BUFx3 on 22 nets, INVx1 on 9), whose capacitance is up to 70% coupling. A
lumped RC estimate of each net's peak, which the report shows but which is
not a bound, also exceeds the limit on 55 scan-enable nets and 14 clock
nets, so those are likely real. How much of the rest is the bound's
pessimism was not settled: a simulation of each failing net's extracted RC
network, or wider spacing or shielding of those nets, would decide it. The
misses are listed in ``signoff/pending`` by class with their counts, and no
fix was tried for them in this release.

The twenty worst clock nets, each at its worst mode and level, are given in
the following table.

======================  =====  =====  =======  ==========  =====  ============  =============  =============  =========  ==========  ==========  ===========
Net                     Mode   Level  Cc (fF)  Total (fF)  Ratio  Holding cell  R hold (kohm)  R wire (kohm)  Slew (ps)  Bound (mV)  Limit (mV)  Margin (mV)
======================  =====  =====  =======  ==========  =====  ============  =============  =============  =========  ==========  ==========  ===========
clknet_2_1__f__016891_  func   low    5.916    8.484       0.697  BUFx4_SL      1.896          0.646          4.80       536.9       233.0       -303.9
clknet_2_1_0__016748_   shift  low    4.773    7.618       0.627  BUFx6f_SL     1.244          0.631          11.52      482.5       233.0       -249.5
clknet_3_3_0__016763_   shift  low    3.614    6.212       0.582  BUFx6f_SL     1.244          0.508          5.42       448.0       233.0       -215.0
clknet_2_1_0__016881_   shift  low    4.156    7.144       0.582  BUFx6f_SL     1.244          0.652          5.17       447.9       233.0       -214.9
clknet_2_1_0__016751_   shift  low    3.894    6.720       0.580  BUFx6f_SL     1.244          0.665          6.15       446.2       233.0       -213.2
clknet_0__016896_       shift  low    6.082    10.519      0.578  BUFx12_SL     0.692          1.032          6.07       445.2       233.0       -212.2
clknet_2_2_0__016760_   shift  low    3.961    6.993       0.566  BUFx6f_SL     1.244          0.699          5.97       436.2       233.0       -203.2
clknet_2_1_0__016723_   shift  low    4.080    7.299       0.559  BUFx6f_SL     1.244          0.725          6.26       430.5       233.0       -197.5
clknet_2_1_0__016720_   shift  low    5.161    9.298       0.555  BUFx6f_SL     1.244          0.693          7.21       427.4       233.0       -194.4
clknet_2_1__f__016900_  shift  low    4.351    7.856       0.554  BUFx6f_SL     1.244          0.911          6.66       426.5       233.0       -193.5
clknet_3_2_0__016720_   shift  low    4.200    7.634       0.550  BUFx16f_SL    0.487          0.747          6.34       423.6       233.0       -190.6
clknet_2_1__f__016716_  shift  low    5.248    9.542       0.550  BUFx4_SL      1.896          0.946          6.15       423.5       233.0       -190.5
clknet_3_2_0__016748_   shift  low    3.935    7.163       0.549  BUFx6f_SL     1.244          0.763          4.85       423.0       233.0       -190.0
clknet_0__016891_       shift  low    3.768    6.863       0.549  BUFx12_SL     0.692          0.795          5.96       422.7       233.0       -189.7
clknet_0__016723_       shift  low    6.740    12.356      0.546  BUFx12_SL     0.692          1.118          7.15       420.0       233.0       -187.0
clknet_3_2_0__016763_   shift  low    3.649    6.703       0.544  BUFx6f_SL     1.244          0.689          7.20       419.1       233.0       -186.1
clknet_2_1_0__016857_   shift  low    3.515    6.466       0.544  BUFx4_SL      1.896          0.691          5.11       418.6       233.0       -185.6
clknet_2_1_0__016783_   shift  low    3.748    6.584       0.569  BUFx6f_SL     1.244          0.670          9.16       417.5       233.0       -184.5
clknet_3_2_0__016760_   shift  low    3.711    6.882       0.539  BUFx6f_SL     1.244          0.658          4.83       415.2       233.0       -182.2
clknet_3_1_0__016760_   shift  low    3.543    6.669       0.531  BUFx6f_SL     1.244          0.667          7.03       409.0       233.0       -176.0
======================  =====  =====  =======  ==========  =====  ============  =============  =============  =========  ==========  ==========  ===========

The twenty worst nets of the gated branches are given in the following
table, in the func mode with their gates off.

======================  ====  =====  =======  ==========  =====  ============  =============  =============  =========  ==========  ==========  ===========
Net                     Mode  Level  Cc (fF)  Total (fF)  Ratio  Holding cell  R hold (kohm)  R wire (kohm)  Slew (ps)  Bound (mV)  Limit (mV)  Margin (mV)
======================  ====  =====  =======  ==========  =====  ============  =============  =============  =========  ==========  ==========  ===========
clknet_2_1__f__016891_  func  low    5.916    8.484       0.697  BUFx4_SL      1.896          0.646          4.80       536.9       233.0       -303.9
clknet_2_1_0__016748_   func  low    4.508    7.618       0.592  BUFx6f_SL     1.244          0.631          11.52      455.7       233.0       -222.7
clknet_3_3_0__016763_   func  low    3.612    6.212       0.581  BUFx6f_SL     1.244          0.508          5.42       447.7       233.0       -214.7
clknet_2_1_0__016881_   func  low    4.105    7.144       0.575  BUFx6f_SL     1.244          0.652          5.17       442.5       233.0       -209.5
clknet_2_1_0__016751_   func  low    3.836    6.720       0.571  BUFx6f_SL     1.244          0.665          6.15       439.6       233.0       -206.6
clknet_2_2_0__016760_   func  low    3.944    6.993       0.564  BUFx6f_SL     1.244          0.699          5.97       434.3       233.0       -201.3
clknet_2_1_0__016723_   func  low    4.058    7.299       0.556  BUFx6f_SL     1.244          0.725          6.26       428.1       233.0       -195.1
clknet_3_2_0__016720_   func  low    4.175    7.634       0.547  BUFx16f_SL    0.487          0.747          6.34       421.2       233.0       -188.2
clknet_2_1__f__016716_  func  low    5.182    9.542       0.543  BUFx4_SL      1.896          0.946          6.15       418.2       233.0       -185.2
clknet_0__016723_       func  low    6.692    12.356      0.542  BUFx12_SL     0.692          1.118          7.15       417.0       233.0       -184.0
clknet_2_1_0__016720_   func  low    5.012    9.298       0.539  BUFx6f_SL     1.244          0.693          7.21       415.0       233.0       -182.0
clknet_3_2_0__016760_   func  low    3.686    6.882       0.536  BUFx6f_SL     1.244          0.658          4.83       412.4       233.0       -179.4
clknet_2_1_0__016783_   func  low    3.645    6.584       0.554  BUFx6f_SL     1.244          0.670          9.16       408.8       233.0       -175.8
clknet_3_1_0__016760_   func  low    3.540    6.669       0.531  BUFx6f_SL     1.244          0.667          7.03       408.7       233.0       -175.7
clknet_4_4__f__016763_  func  low    6.107    11.582      0.527  BUFx6f_SL     1.244          1.012          4.95       406.0       233.0       -173.0
clknet_0__016757_       func  low    6.025    11.518      0.523  BUFx12_SL     0.692          1.063          4.53       402.8       233.0       -169.8
clknet_2_1_0__016757_   func  low    5.561    10.687      0.520  BUFx6f_SL     1.244          1.114          5.99       400.7       233.0       -167.7
clknet_0__016926_       func  low    5.719    10.364      0.552  BUFx12_SL     0.692          1.147          5.00       424.9       259.0       -165.9
clknet_0__016896_       func  low    5.393    10.519      0.513  BUFx12_SL     0.692          1.032          6.07       394.8       233.0       -161.8
clknet_2_1_0__016857_   func  low    3.303    6.466       0.511  BUFx4_SL      1.896          0.691          5.11       393.3       233.0       -160.3
======================  ====  =====  =======  ==========  =====  ============  =============  =============  =========  ==========  ==========  ===========

Every reset net is given in the following table.

==========  =====  =====  =======  ==========  =====  ============  =============  =============  =========  ==========  ==========  ===========
Net         Mode   Level  Cc (fF)  Total (fF)  Ratio  Holding cell  R hold (kohm)  R wire (kohm)  Slew (ps)  Bound (mV)  Limit (mV)  Margin (mV)
==========  =====  =====  =======  ==========  =====  ============  =============  =============  =========  ==========  ==========  ===========
net9345     shift  high   2.245    6.501       0.345  BUFx3_R       3.782          0.978          6.28       265.9       249.0       -16.9
net6487     shift  high   1.064    2.524       0.422  BUFx2_SL      3.513          0.441          5.19       270.2       275.5       5.3
net7884     shift  high   2.727    10.961      0.249  BUFx3_R       3.782          1.692          4.37       191.5       249.0       57.5
net914      shift  high   1.415    5.374       0.263  BUFx2_R       5.308          0.827          5.34       202.7       272.5       69.8
net6679     shift  high   0.642    4.749       0.135  TIEHIx1_R     11.387         0.391          7.71       104.0       249.0       145.0
net9344     shift  high   0.339    2.063       0.164  BUFx3_R       3.782          0.580          6.47       126.5       275.5       149.0
net6682     func   high   0.174    1.663       0.105  TIEHIx1_R     11.387         0.183          13.08      80.6        249.0       168.4
net6488     shift  high   1.168    11.208      0.104  BUFx2_SL      3.513          1.716          7.71       80.2        249.0       168.8
net6677     func   high   0.403    4.003       0.101  TIEHIx1_R     11.387         0.359          5.90       77.5        249.0       171.5
net6686     shift  high   0.013    0.583       0.022  TIEHIx1_R     11.387         0.061          15.36      13.5        249.0       235.5
net6678     func   high   0.000    0.568       0.000  TIEHIx1_R     11.387         0.059          12.50      0.0         249.0       249.0
rst_core_n  shift  high   0.019    0.584       0.033  BUFx2_R       5.308          0.133          5.03       25.6        275.5       249.9
rst_fill_n  func   high   0.019    0.581       0.033  BUFx2_R       5.308          0.134          5.01       25.5        275.5       250.0
==========  =====  =====  =======  ==========  =====  ============  =============  =============  =========  ==========  ==========  ===========

The twenty worst nets of the scan-enable tree are given in the following
table.

=======  =====  =====  =======  ==========  =====  ============  =============  =============  =========  ==========  ==========  ===========
Net      Mode   Level  Cc (fF)  Total (fF)  Ratio  Holding cell  R hold (kohm)  R wire (kohm)  Slew (ps)  Bound (mV)  Limit (mV)  Margin (mV)
=======  =====  =====  =======  ==========  =====  ============  =============  =============  =========  ==========  ==========  ===========
net8624  func   low    10.626   15.126      0.703  INVx2_R       4.692          1.595          5.96       540.9       209.5       -331.4
net8618  func   low    10.189   14.697      0.693  INVx2_R       4.692          1.298          6.46       533.8       209.5       -324.3
net7896  func   low    15.229   22.066      0.690  BUFx3_R       3.782          2.393          4.40       531.4       209.5       -321.9
net7905  func   low    13.885   20.471      0.678  BUFx4_R       2.986          2.463          4.61       522.3       209.5       -312.8
net7894  func   low    11.301   17.355      0.651  BUFx3_R       3.782          2.000          4.09       501.4       209.5       -291.9
net7897  func   low    13.743   21.338      0.644  BUFx4_R       2.986          2.539          4.83       495.9       209.5       -286.4
net7907  func   low    13.439   21.152      0.635  BUFx6f_R      1.897          2.889          5.70       489.2       209.5       -279.7
net7913  func   low    11.958   19.299      0.620  BUFx5_R       2.415          2.368          4.32       477.1       209.5       -267.6
net7899  func   low    12.998   21.169      0.614  BUFx4_R       2.986          2.873          5.39       472.8       209.5       -263.3
net8621  func   low    5.090    8.419       0.605  INVx1_R       9.392          0.860          5.27       465.5       209.5       -256.0
net7892  func   low    12.131   20.513      0.591  BUFx4f_R      2.630          2.220          4.99       455.4       209.5       -245.9
net7901  func   low    12.746   21.666      0.588  BUFx5_R       2.415          3.349          4.83       453.0       209.5       -243.5
net8617  func   high   6.597    9.886       0.667  INVx1_R       9.392          0.802          6.76       513.8       275.0       -238.8
net7906  func   low    12.879   23.737      0.543  BUFx4f_R      2.630          2.867          5.54       417.8       209.5       -208.3
net8629  func   low    10.464   20.151      0.519  BUFx3_R       3.782          2.394          4.76       399.8       193.5       -206.3
net8623  shift  low    5.064    8.002       0.633  INVx1_R       9.392          1.129          4.50       487.3       286.0       -201.3
net8593  shift  low    5.220    8.546       0.611  INVx1_R       9.392          1.056          4.59       470.3       286.0       -184.3
net7889  func   low    8.931    17.769      0.503  BUFx6f_R      1.897          1.888          4.81       387.0       209.5       -177.5
net666   func   low    10.428   21.289      0.490  BUFx4_R       2.986          2.535          4.77       377.2       209.5       -167.7
net7900  shift  high   11.978   21.323      0.562  BUFx3_R       3.782          2.432          4.86       432.5       275.5       -157.0
=======  =====  =====  =======  ==========  =====  ============  =============  =============  =========  ==========  ==========  ===========

The screen was seen to fail on a bad input: with the coupling of the reset
net ``net7884`` (57.5 mV of margin as extracted) scaled by 3
(``SI_GLITCH_SCALE=net7884=3``), its bound rose to 379.3 mV against 249.0 mV,
245 nets were over the limit, and ``make check-glitch`` failed on "2 reset
nets over the limit, 1 listed as crosstalk-glitch-reset". Inputs that
cannot be read fail as well: a receiver without a margin (the clock gate's
CLK rows taken out of the margins), a SPEF cut short at 60 MB, a receiver
cell that the kit does not have, and a DEF that does not exist.

The charge-sharing bound takes each net as one node, so it is not a bound on
a node behind wire resistance that carries more than its share of the
coupling, and 4,174 of the 9,656 passing screens (1,363 nets) pass on it
alone. Timing windows and logic correlation are not used, the limit is a DC
margin with no credit for pulse width, the SRAM clock pins take the
smallest standard-cell margin because the kit has no transistor view of
them, and the tied SE pins of the 87 spare flip-flops are not screened.

7 Hand-off
==========

``make check-si`` writes each port's change of worst setup and hold slack
from factor 1 on sign-off's extraction to the bound, for each grade, mode and
corner (``build/ntd/checks/si/port_shifts.tsv``), and the parent constraints
carry it (plan, section 10.3). 257 of the 290 signal ports move by more than
the models' bounds in some grade, mode and corner (the other 33 are the 31
unread request bits, ``scan_out[6]`` and ``scan_out[7]``), and 1,570 of the 2,320 rows of port,
grade, mode and corner exceed them. The largest shifts at 680 ps are the following.

.. code-block:: text

   mode   corner  check  shift (ps)  port
   func   SS      setup      151.30  req_data[73]
   func   SS      hold       127.24  req_data[74]
   func   FF      setup       82.59  req_data[73]
   func   FF      hold        67.10  req_data[73]
   shift  SS      setup      341.17  scan_en
   shift  SS      hold       121.48  scan_in[0]

``make -j2 handoff`` on release 1.4's layout then passed. ``make
parent-timing`` takes each port's shift back out of its budget, so that the
orientations are timed at factor 1 as in release 1.4 (``req_valid`` keeps
14.9 ps at SS at 625 ps in MX), because the shift is the block's own miss
at the bound, which ``make check-si`` lists. The views check
found every parent file's reset bound equal to its derivation with the shift,
and the model check found no port more optimistic than 5 ps for setup or
1 ps for hold against the block's slack at the bound, which is sign-off's
less the shift. The most pessimistic is ``ret_ready``'s hold at SS at
625 ps, by 5.3 ps. Views now rebuild on the content of their inputs, so this
run rewrote each of them once, on new sum files.

8 The check seen failing
========================

Each bad input ran ``make check-si`` at 680 ps alone, with a pending list of
that grade's rows.

- ``SI_READ_LATE=1``, the bound read with factor 1 where 2 is due: the late
  sides hold +0.0 fF over factor 1, not the +44,236.6 fF of factor 2, in all
  four scenes, and the listed setup and hold rows have nothing failing under
  them.
- ``SI_SCALE_NET=net5112:20``, the coupling of one net of the worst shift
  path scaled by 20: shift setup at SS falls from +331.4 to -965.9 ps at one
  endpoint, which no row lists, and the late sides hold 112.5 fF more than the
  listed coupling allows.
- ``SI_MODES=func``, a mode missing: the check stops on "scene shift_so is
  missing".
- ``SI_GLITCH_SCALE=net7884=3``, a glitch over the limit: section 6.
