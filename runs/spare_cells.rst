.. ============================================================================
.. spare_cells.rst : run 14, spare cell groups
.. ============================================================================

=========================
Run 14: spare cell groups
=========================

1 Cause
=======

The layout of release 1.0 holds no spare cells. The GPU carries twelve
instances of the block, so a functional fix found after the chip's base layers
are fixed could only be made with new base layers.

2 Change
========

The place stage adds groups of 13 spare cells after global placement, scan
stitching and the port buffers, as section 7.5 of the design plan gives them.
Each group is one INVx2 pair, a BUFx2, two NAND2x1, two NOR2x1, an AOI21x1, an
OAI21x1, an XOR2x1, an SDFHx1, a TIEHIx1 and a TIELOx1, all RVT. Every input,
the flip-flop's clock, D, SI and SE included, is on the group's TIELO, and
every output is open. One group stands in each 24 um square of the core that
holds registers, and in each 12 um square where the front end, the fetch path
or the fill side holds most of them. The tie nets and the spare cells are
dont_touch. The flow's reports and the project's own checks count the spares
apart, and ``make checks`` gains ``check-spares``.

The first build left the spare flip-flops unmarked, because of an earlier
finding that the tree builder stops on a dont_touch register. A scratch run of
the place and clock tree stages with the flip-flops marked built both trees
with 14,583 and 1,187 sinks and no error, so every spare is now marked. That
changed the layout, and run 14 is the build with every spare marked (commit
3d033af, final DEF 3948d257...). The first build's figures are kept in the
tables below.

Both builds ran at 4 threads. The same flow without the spares, also at 4
threads, rebuilt the final DEF of runs 11 to 13 bit for bit (57ae9df7...), so
release 1.0 is the baseline of every figure below.

3 Inventory
===========

``make check-spares`` on the final layout of run 14 gave the following lines.

.. code-block:: text

   PASS spares/found: 1144 spare cells in 88 groups beside 67175 function cells, 0 named outside the plan's form
   PASS spares/kinds: 0 groups short of a kind, 0 cells of another master
   PASS spares/vt: 0 SLVT spare cells
   PASS spares/tied: 88 tie nets, 0 spare inputs on none
   PASS spares/open: 0 spare outputs that drive a net
   PASS spares/placed: 0 unplaced
   PASS spares/reach: 15752 registers, farthest 16.9 um from a group, limit 24.0 um, 0 beyond

   Spare cells by kind and region
   kind     cell                   fill  fetch  front   lane  total
   inv      INVx2_ASAP7_75t_R        32     42     20     82    176
   buf      BUFx2_ASAP7_75t_R        16     21     10     41     88
   nand2    NAND2x1_ASAP7_75t_R      32     42     20     82    176
   nor2     NOR2x1_ASAP7_75t_R       32     42     20     82    176
   aoi21    AOI21x1_ASAP7_75t_R      16     21     10     41     88
   oai21    OAI21x1_ASAP7_75t_R      16     21     10     41     88
   xor2     XOR2x1_ASAP7_75t_R       16     21     10     41     88
   sdff     SDFHx1_ASAP7_75t_R       16     21     10     41     88
   tiehi    TIEHIx1_ASAP7_75t_R      16     21     10     41     88
   tielo    TIELOx1_ASAP7_75t_R      16     21     10     41     88

   region    groups  registers cells near  spares  spare share  farthest (um)
   fill          16       1575       5555     208        3.74%           12.3
   fetch         21       1292       5726     273        4.77%           15.0
   front         10       1038       3013     130        4.31%           16.5
   lane          41      11847      52881     533        1.01%           16.9
   88 spare flip-flops, counted apart from the scan chains

   7 passed, 0 failed

The registers are counted to a region by name, and a function cell to the
region of its nearest group. The 1,144 spare cells take 123.2 um\ :sup:`2`,
0.36 points of the L's utilization.

``make checks`` on the final layout and SPEF of run 14 passed every target:
the flow reports, floorplan, Vt share, repair buffers, clock-tree slew, spare
cells, the scan shift simulation of all eight chains and the four-state
simulation (30 of 30 runs). The scan simulation counted 15,737 scan
flip-flops on the chains and the 88 spare flip-flops apart.

4 Timing and counts
===================

The following table gives the figures of release 1.0 and of both builds. The
sign-off figures come from ``signoff run --only slack,electrical``, and the
others from the flow's reports and ``make checks``.

====================================  ==============  ==============  ==============
Figure                                Release 1.0     First build     Run 14
                                      (run 13)
====================================  ==============  ==============  ==============
setup WNS, SS, func, sign-off         +14.5 ps        +17.0 ps        +14.4 ps
hold WNS, FF, both modes, sign-off    +8.6 ps         +2.9 ps         +5.8 ps
setup WNS, SS, shift, sign-off        +378 ps         +378 ps         +375 ps
slew, capacitance, sign-off           met             met             met
setup WNS, SS, flow                   +11.5 ps        +13.7 ps        +10.4 ps
hold WNS, FF, flow                    +9.6 ps         +4.3 ps         +7.4 ps
function cells, final                 67,597          67,730          67,175
spare cells                           0               1,144           1,144
hold buffers                          1,162           1,294           1,238
L utilization, final                  64.80%          65.22%          65.04%
SLVT share of function cells          18.77%          13.74%          15.78%
repair buffers on stall, enable       0.88%           0.88%           0.90%
and broadcast nets
clock-tree slew, SS                   49.4 ps         43.9 ps         43.8 ps
====================================  ==============  ==============  ==============

Timing stays met at every corner and in both modes. The worst hold at FF of
run 14 is on the index SRAM's write data from the scheduler's slot register
(``u_sched.slot_wr_data[13]`` to ``wd_in[13]`` of index bank 6), the class of
ends that the ECO stage's 2 ps margin covers. The flow's least hold at FF
lay 1.6 ps above sign-off's, more than the 0.8 ps of the hold-margin record
(1.4 ps in the first build), and within the ECO stage's margin. The spares move the legal placement, so repair makes
other choices from the place stage on, which accounts for the changes in cell
count, hold buffers and SLVT share.

5 Sign-off checks
=================

Run 14 passed the following checks of the sign-off command, run with
``--only`` in two runs, the first of them ``slack,electrical`` (16 passed,
SIGNOFF PARTIAL).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 325 s
   PASS  slack        42 of 42 items passed, 326 s
   figures: period_ns=0.68 setup_slack_ns=0.014423 hold_slack_ns=0.005818

   PASS  structure    7 of 7 items passed, 43 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  crossings    8 of 8 items passed, 120 s
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  grid         7 of 7 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 294 s
   PASS  corners      11 of 11 items passed, 508 s
   PASS  rtl          7 of 7 items passed, 736 s
   PASS  routing      6 of 6 items passed, 773 s
   PASS  clocks       16 of 16 items passed, 1209 s
   PASS  sdc          21 of 21 items passed, 1209 s
   PASS  constrained  19 of 19 items passed, 1209 s
   PASS  gatesim      20 of 20 items passed, 1221 s
   PASS  drc          3 of 3 items passed, 1603 s

The structure check found no constant output, undriven net or net with
fighting drivers, the equivalence and RTL checks accept the spare flip-flops,
which feed nothing, and LVS and DRC accept the groups. The first build passed
structure, placement, crossings, equiv, corners, routing, rtl, clocks, sdc and
constrained in the same way. The sign-off command counts every cell, so its
placement figures for run 14 are 68,319 placed cells (67,175 and 1,144 spares)
and 11,777 um\ :sup:`2` of cell area, against 11,696 um\ :sup:`2` in release
1.0. The hold slack of 5.8 ps lies more than 2% from the 8.6 ps of the
sign-off record, so the record check will fail on this layout until a whole
run renews the record.

6 Failing check
===============

The check was run once on a copy of the final DEF of run 14 in which one input
of a spare NAND2 was taken off its tie net and the XOR2 of one front-end group
was deleted, with the following lines of Tcl in the layout tool.

.. code-block:: text

   [[$block findInst spare_lane_001_nand20] findITerm B] disconnect
   odb::dbInst_destroy [$block findInst spare_front_003_xor20]

It failed as follows.

.. code-block:: text

   FAIL spares/kinds: 1 groups short of a kind, 0 cells of another master {front 003 xor2}
   FAIL spares/tied: 88 tie nets, 1 spare inputs on none spare_lane_001_nand20/B
   xor2     XOR2x1_ASAP7_75t_R       16     21      9     41     87
   5 passed, 2 failed
   make: *** [scripts/checks.mk:84: check-spares] Error 1

7 Not checked
=============

No whole sign-off ran on either build, so the function checks (bench,
coverage, mutants), power, static drop, macros, exceptions and the record
check were not run on a layout with spares. No fix has been made with a
spare, so the metal-only change itself, and the test patterns for a used
spare flip-flop, are untried.
