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
8 minutes in all.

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
them clock leaves.

.. code-block:: text

   slowed  ratio  driver               layer  net
   101.62   0.68  INVx1_ASAP7_75t_R    M6     net2218
    92.77   0.56  INVx1_ASAP7_75t_R    M2     net8620
    92.03   0.59  INVx1_ASAP7_75t_R    M4     net2169
    85.87   0.70  INVx1_ASAP7_75t_R    M4     net8623
    84.15   0.49  AO32x1_ASAP7_75t_R   M4     _017512_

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

``make -j2 handoff`` on release 1.4's layout then passed. The views check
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
