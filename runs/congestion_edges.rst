.. ============================================================================
.. congestion_edges.rst : overflowed gcell edges of release 1.6's layout
.. ============================================================================

======================================================
Run 52: overflowed gcell edges of release 1.6's layout
======================================================

1 Finding
=========

Global routing of release 1.6's layout (run 52) ended with 9 gcell edges over
the capacity that the 0.20 layer adjustment leaves, and with 4 after repair on
global routes. The router reported each as one track over with free tracks.
The congestion report sums the horizontal layers of an edge, so it names no
layer, and edge 3 below reads 24 tracks of capacity against 23 of usage
although M4 is over. The four edges are classified here by layer.

Every edge is horizontal and one track over the adjusted capacity on one
layer. None is over the tracks that blockages leave before the adjustment.
Edges 1 to 3 keep one or two of those tracks free on the layer that is over,
and edge 4 uses all three. Detailed routing completed at all four with no
violation. The following table gives the edges. A gcell is 0.57 um square, and
gcell (*i*, *j*) spans x 0.57 *i* to 0.57 (*i* + 1) um. Tracks are those of
the layer's pitch across one gcell, unadjusted is what blockages leave, and
adjusted is the router's capacity.

.. code-block:: text

   edge  gcells              cut line (um)             layer  tracks  unadjusted  adjusted  usage  over  free
   1     (254,88)-(255,88)   x 145.35, y 50.16-50.73   M4     12      11          8         9      1     2
   2     (254,90)-(255,90)   x 145.35, y 51.30-51.87   M2     15      7           5         6      1     1
   3     (254,100)-(255,100) x 145.35, y 57.00-57.57   M4     12      12          9         10     1     2
   4     (235,157)-(236,157) x 134.52, y 89.49-90.06   M6     8       3           2         3      1     0

The table was made by ``scripts/route_edges.tcl``. Over is the usage above the
adjusted capacity, and free is the unadjusted capacity less the usage.

2 Method
========

The script repeats the route stage's global route and repair on the clock-tree
database of run 52, in a session of the router, and stops unless both
congestion reports equal the stage's own byte for byte. They did, so its
routes are the release's. It writes the route guides and counts, for each edge
and layer, the nets whose guide crosses the edge. The router keeps for each
gcell and layer the edge's tracks and its usage with the blocked and adjusted
tracks added, so the capacity is the tracks less that usage plus the guide
count. The sums over M2, M4 and M6 equal the report's capacity, usage and nets
at every edge, and the script fails where they do not. A second global route
of the same placement with no adjustment gives the unadjusted capacity. Its
routes serve for nothing else. Each adjusted capacity is that figure times
0.8, rounded down.

``scripts/edge_wires.py`` then counts the routed wires that cross each cut
line inside the edge's gcell row in the route stage's and the final DEF, and
the supply grid's vias in the edge's two gcells. Both DEF files gave the same
wires.

3 Edge 1, M4 in the landing-word band
=====================================

The edge lies on the cut line x 145.35 um, between the bias SRAM (x 126.4 to
134.8 um) and codebook SRAM 4 (from x 149.0 um), 6 um north of their top edges
at y 44.16 um. That is the east end of the landing-word band where most edges
of run 22 lay (record "Run 22: global-route edges over the derated capacity",
section 2). The following table gives its layers.

.. code-block:: text

   layer  tracks  unadjusted  adjusted  usage  routed wires
   M2     15      7           5         5      5
   M4     12      11          8         9      9
   M6     9       5           4         4      5

The 18 nets are mostly the interpolators' landing-word outputs and scan links,
two clock leaves (``clknet_leaf_6__016757_`` on M4, ``clknet_leaf_0__016877_``
on M6), one scan-enable leaf and repair buffers. A supply stack from M2 to M9
stands in one of the two gcells. The edges up to three gcells north and south
on the same cut line are full at the adjusted capacity on M6 and on M4 but for
one track three gcells south, and M2 has one free track on each of the three
edges to the south. Detailed routing put 9 wires across on M4, two under the
unadjusted capacity, and 5 on M6, which fills it.

The nets through it on global routes are the following, by layer.

.. code-block:: text

   M2  _010163_ _010291_ _012229_ net5652 scan_enable_net_0_366
   M4  _010227_ _017996_ _024876_ _037027_ _040515_ _053450_
       clknet_leaf_6__016757_ net3477 net7031
   M6  _017992_ _057920_ clknet_leaf_0__016877_ net6953

4 Edge 2, M2 in the landing-word band
=====================================

The edge lies two gcells north of edge 1 on the same cut line. The following
table gives its layers.

.. code-block:: text

   layer  tracks  unadjusted  adjusted  usage  routed wires
   M2     15      7           5         6      6
   M4     12      9           7         7      7
   M6     9       4           3         3      3

Its 16 nets are mostly landing-word outputs, scan links and repair buffers.
Two supply stacks from M2 to M9 stand in its gcells. The edges beside it are
full at the adjusted capacity or over it (edge 1), with one free M2 track
three gcells south. Detailed routing used 6 M2 tracks of the 7.

The nets through it on global routes are the following, by layer.

.. code-block:: text

   M2  _010815_ _010870_ _012037_ _014029_ _042802_ _054252_
   M4  _012165_ _034550_ _035271_ _039898_ _054201_ net3675 net6972
   M6  _040245_ _041249_ net3694

5 Edge 3, M4 hidden by the sum
==============================

The edge lies ten gcells north of edge 2 on the same cut line. The following
table gives its layers.

.. code-block:: text

   layer  tracks  unadjusted  adjusted  usage  routed wires
   M2     15      10          8         6      8
   M4     12      12          9         10     10
   M6     9       9           7         7      7

M2 has two adjusted tracks free, so the report's sum reads 23 of 24, and the
overflow on M4 shows only in the report's congestion figure. Its 23 nets are
mostly landing-word outputs, scan links, a clock leaf
(``clknet_leaf_12__016763_`` on M4) and repair buffers. Only an M8 to M9
supply via stands in its gcells. Beside it M4 and M6 are full at the adjusted
capacity, and M2 has one or two free tracks on three of the six edges.
Detailed routing put 10 wires across on M4, two under its 12 tracks, and 8 on
M2.

The nets through it on global routes are the following, by layer.

.. code-block:: text

   M2  _009787_ _038258_ _038264_ net3590 net6572 net6792
   M4  _009788_ _011852_ _012113_ _035268_ _035770_ _038261_ _053619_
       clknet_leaf_12__016763_ net3654 net6898
   M6  _012246_ net2620 net2621 net3524 net5653 net5693 net8564

6 Edge 4, M6 at the weight SRAM's west edge
===========================================

The weight SRAM stands at x 134.048 um and blocks M1 to M4 over its whole
area, so gcell 236 and most of gcell 235 lie over it and M6 is the one
horizontal layer left. The following table gives its layers.

.. code-block:: text

   layer  tracks  unadjusted  adjusted  usage  routed wires
   M2     14      0           0         0      0
   M4     11      0           0         0      0
   M6     8       3           2         3      3

The three nets are lane data that cross the macro, ``_005894_`` (a lane 2
interpolator register's output and scan link), ``net5776`` (a repair buffer to
lane 0's colour registers) and ``net6114`` (a repair buffer feeding another).
A supply stack from M4 to M8, with a three-cut M5 to M6 via, stands in its
gcells. The edges up to three gcells north and south are full at the adjusted
capacity on M6. Detailed routing put 3 wires across on M6, with ``net12203``
(another lane 0 colour net) in place of ``_005894_``.

The nets through it on global routes are the following, by layer.

.. code-block:: text

   M6  _005894_ net5776 net6114

7 Detailed routing and DRC
==========================

The route stage's detailed routing reached 0 violations at its 5th
optimization iteration and ended with 0, and the ECO stage with 0 router and 0
antenna violations. Sign-off's routing check of run 52 found 0 rule
violations, 0 shorts and 0 open nets. Its DRC deck ran on 94 of the die's 468
windows, and windows that contain the cut lines of edges 1 to 3 (window 72 on
M1 to M6) and of edge 4 (windows 0, 14 and 79 on M6) were among them. In the
edges' gcells and 0.3 um around them it left only markers of the stock classes
that it does not judge (``LIG.S.4-5``, ``M1.S.2``, ``M4.S.5``, ``M8.S.8``,
``M8.W.2`` and three via rules), all at edge 3, of the same classes as
elsewhere on the die.

8 Meaning
=========

The four edges are the router's 20% reserve spent by one track, not a
shortage. Each is within the tracks that blockages leave, and detailed routing
put as many wires across each edge as global routing planned on every layer,
or more, with no violation. They are no reason to route release 1.6's layout
again.

Three of them sit on one cut line at x 145.35 um, in the landing-word band,
and the edges beside them are full at the adjusted capacity on M6 and, but for
one track, on M4. Edge 4 uses all M6 tracks at the weight SRAM's west edge,
and its neighbours are full at the adjusted capacity. A layout with more cells
in the landing band, or more wires across the weight SRAM, would overflow
these places first. They should be watched when the utilization ceiling is
derived again from the router, together with the fullest area, which the first
global route put at (136.8, 85.5) to (139.1, 87.8) um over the weight SRAM at
104% of what detailed routing can fill.

9 Commands
==========

The script ran in a session of the router, started as the flow starts a stage,
at 2 threads. The route stage's script, settings and constraints had the
checksums of run 52's stamps. ``BUILD_DIR`` named run 52's build and
``EDGE_DIR`` a folder outside it.

.. code-block:: text

   BUILD_DIR=<run 52 build> EDGE_DIR=<folder> PLATFORM_DIR=<kit> CORE_PERIOD_PS=625 \
     <router> -threads 2 -no_splash -exit scripts/route_edges.tcl
   python3 scripts/edge_wires.py <folder>/route_edges.txt <run 52 build>/route.def
   python3 scripts/edge_wires.py <folder>/route_edges.txt <run 52 build>/final.def

The DRC windows were found with KLayout from the extent of the M1, M2, M4 and
M6 shapes in each window's GDS of the sign-off run. The session took about 30
s. Both scripts were seen to fail on bad inputs. A copy of the repaired
congestion report with edge 4's capacity changed from 2 to 3 stopped the
session with ``FLW-0071``, and ``edge_wires.py`` failed on an empty edge table
and on a DEF cut short before its nets.

10 Not checked
==============

The first global route's 9 edges were not classified. Edges 1 and 4 are among
them at the same places. Whether the 20% adjustment could be lowered was not
tried. The DRC windows were found from the extent of each window's shapes, not
from the deck's own window list. The nets that detailed routing took across
another row than their guides are listed by ``scripts/edge_wires.py`` and were
not traced further.
