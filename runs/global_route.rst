.. ============================================================================
.. global_route.rst : global-route edges over the derated capacity
.. ============================================================================

=====================================================
Run 22: global-route edges over the derated capacity
=====================================================

1 Finding
=========

Global routing of commit 50a4b8a ended with 47 gcell edges over the capacity
that the 0.20 layer adjustment leaves, all with free tracks, against 4 in
release 1.0 and 31 in release 1.1. Detailed routing ended with no violation.
The final congestion table of global routing put 36 of the edges on M6, 6 on
M4 and 5 on M2. Demand filled 34.8% of the adjusted M6 capacity and 34.8% of
M4's. The fullest area, between (163.0, 5.7) and (165.3, 8.0) um, asked for
104% of what detailed routing can fill.

Every edge is horizontal and one track over. The congestion report sums the
horizontal layers of each edge, so each edge's nets were split by layer from
the route guides (``write_guides``) of the same global route, run again on the
clock-tree database in a separate session. That session gave the same 47 edges
and the same report, byte for byte.

2 Classification
================

The following table sorts the 47 edges by place, by the nets through them and
by the supply grid under them.

=======================================================  ======
Class                                                    Edges
=======================================================  ======
band above the bias SRAM, x 106 to 145 um, y 48 to 62    39
one row at y 51.3 um, x 72 to 89 um, on an M8 strap      5
elsewhere (155.6, 48.5), (181.3, 83.8), (149.3, 89.5)    3
a clock trunk on M6 through the edge                     28
any clock net through the edge                           35
signal nets only                                         12
an M6 via pad of the supply grid in one of its gcells    44
=======================================================  ======

The 393 nets through the edges are 365 signal nets, 13 clock nets with the
default rule and 15 trunk nets. A trunk on M6 under the rule of double width
and spacing takes three tracks of an edge, and the report's usage matches the
guides only when each one is counted so. M6 is the one horizontal layer among
the clock layers M5 to M7, so every horizontal run of every trunk lies on it.

The signal nets in the band are the landing-word registers' outputs, repair
buffers and nets that reach all five lanes. Of the 2,560 landing-word
registers, 2,377 lie between x 100 and 150 um and below y 66 um, beside and
above the bias SRAM, and their wires leave sideways for lanes across the die.

No supply net is globally routed, but the grid takes tracks. Each M9 strap
has a stack on every rail of its net, with a pad on M4 and on M6 (0.168 by
0.054 um), and each M5 strap has a via to every M8 strap of its net, whose M6
pad is 0.28 um tall. Of the edges in the band, 25% have such an M6 pad in one of
their two gcells, against 44 of the 47 overflowed edges. The row at y 51.3 um
is the gcell row of the M8 strap at y 51.43 um, where a trunk ran along the
pads.

The fullest area is not among the 47 edges. It lies over codebook SRAM 4 at
its pin edge, where 33 signal nets of the codebook crossbar cross the macro on
M6, the one horizontal layer that the macro leaves free. No clock net passes
there.

3 Cause and fix
===============

Each change was tried on the same clock-tree database with global routing
alone, at three layer adjustments. The following table gives the edges over
the adjusted capacity.

================================  ======  ======  ======
Trunk rule                        0.15    0.20    0.25
================================  ======  ======  ======
M5 to M7 (commit 50a4b8a)         28      47      139
M5 and M7, default on M6          16      18      86
no rule                           14      25      76
================================  ======  ======  ======

Double width alone on M6, at default spacing, gave the same edges as the full
rule. Clock nets allowed on M4 to M7 gave 19 edges at 0.20. That was not
taken, because it changes the tree's layers, which the clock-tree trials chose
for insertion delay.

The trunk rule on M6 is the defect. It took three M6 tracks per trunk where
the supply pads and the landing band already leave the fewest. The record
"Clock trees built for the slew limit at SS" (section 2) found that with at
most 40 um between tree cells the rule no longer moved the worst slew. The
rule now covers M5 and M7 only (``trunk_rule_layers`` in the settings), so
horizontal runs use the default width and spacing. The remaining edges are an
artefact of the adjustment. All keep free tracks, 16 of the 18 lie in the band
above the bias SRAM, and each has a supply pad in its gcells.

4 Result
========

For commit 57e7bfe the flow ran from the floorplan to the final stage at 4
threads. Its clock-tree database kept every instance and net of commit
50a4b8a at the same place, with the same clock report, so the change acts on
routing alone. For commit 50a4b8a the place and clock-tree stages, run again
at 4 threads, gave the same database bit for bit, and its route, ECO and
final figures come from the existing build of that commit. The following
table compares the two layouts. Slack figures are the flow's own, from the
reports of the route, ECO and final stages.

==================================================  =============  =============
Figure                                              50a4b8a        57e7bfe
==================================================  =============  =============
edges over the adjusted capacity, global route      47             18
of them on M2, M4, M6                               5, 6, 36       5, 1, 12
edges over the adjusted capacity, after repair      47             15
edges short of real tracks                          0              0
M6 demand, tracks                                   247,765        236,625
fullest area, share of what routing can fill        104%           105%
global route, setup WNS at SS (ps)                  -4.9           -5.9
repaired on global routes, setup WNS at SS (ps)     +4.6           +6.7
repaired on global routes, hold SS / FF (ps)        +15.1 / +4.8   +14.0 / +0.2
router violations, antenna violations               0, 0           0, 0
final, setup WNS at SS, func (ps)                   +0.6           +8.9
final, hold WNS at SS / FF (ps)                     +23.3 / +7.1   +23.2 / +6.8
ECO hold cells added                                524            610
clk_core insertion delay at SS (ps)                 304.2          302.9
clk_core skew at SS (ps)                            23.9           24.4
worst clock-network slew at SS, clk_core (ps)       46.0           46.4
worst clock-network slew at SS, clk_fill (ps)       43.5           44.6
==================================================  =============  =============

The slew stays 13.6 ps under the 60 ps limit. The setup and hold figures
rest on one run of each layout, and their changes were not studied.

5 Commands
==========

The new layout was built as follows on commit 57e7bfe. On commit 50a4b8a
only the first command ran, and it stopped after the clock-tree stage, whose
database had not changed.

.. code-block:: text

   make route THREADS=4
   make final THREADS=4

The route guides came from ``global_route`` and ``write_guides`` on
``cts.odb`` with the route stage's layers and adjustment, in a separate
session whose output stayed outside the build folder.

6 Joined layout
===============

The layout of run 23 joined the rule on M5 and M7 with the threshold plan and
the M8 straps centred on their rails (record "M8 straps centred on their
rails"). Its global routing ended with 42 edges over the adjusted capacity
(34 on M6, 3 on M4, 5 on M2) and 29 after repair, all with free tracks, and
detailed routing with no violation. Of the 29, 12 lie in the band above the
bias SRAM (x 100 to 150 um, y 40 to 62 um) and 13 in the lane band below the
notch's south edge (x 100 to 152 um, y 80 to 96 um). The M8 straps moved by 0.144 um and with
them the M6 pads of their vias, and placement differs, so the two counts are
not of one layout. The remaining edges were not analysed further.

7 Not checked
=============

No sign-off check ran on the new layout, nor the project's clock-slew check
on its extracted parasitics. The slew figures above are the final stage's
clock report. The rise from 4 edges in release 1.0 to 31 in release 1.1 was
not traced. Only one placement seed was run.
