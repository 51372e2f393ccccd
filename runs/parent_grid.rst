.. ============================================================================
.. parent_grid.rst : the parent's supply grid and the drop through it
.. ============================================================================

==============================================
Parent supply grid and the static drop with it
==============================================

1 Grid
======

The block's supply pins are its 46 M9 straps (23 of each net, vertical,
1.600 um wide, 10.880 um apart for each net). M9 between them is obstructed
in the abstract, so the parent connects from above. ``make check-parent``
now builds that connection in every orientation after the notch buffers are
routed, with ``scripts/parent_grid.tcl``. The grid is planned in the block's
own frame from the abstract's M9 pins and notch, and is placed and mirrored
with the block, so every orientation puts the same straps and cuts over the
block. The strap ends on the block's edge run on to the parent's die edge.

The Pad layer of the kit runs horizontally, across the M9 straps, so the
parent straps are horizontal. They repeat at the M9 pitch of one net, with
``VDD`` and ``VSS`` alternating 5.440 um apart, so that a strap of each net
crosses every M9 strap of its net once in each 10.880 um. Each strap is as
wide as two nets at that step allow with the Pad spacing of 2.000 um between
them. The straps stand centred on the height of the M9 straps. The figures of
the grid are given in the following table (block frame).

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Pad straps                             30, 15 of each net, 3.440 um wide
pitch for each net, step between nets  10.880 um, 5.440 um
first and last strap centre            y 6.440 um (``VSS``), y 164.200 um (``VDD``)
straps across the whole width          16, centres y 6.440 to 88.040 um
straps beside the notch                14, ending at x 149.848 um, one Pad
                                       spacing short of the notch at x 151.848
Pad density over the block             63%, within the kit's 20% to 80%
cut array                              18 x 39 cuts of 32 nm, 57 nm apart
cut arrays                             557, 282 on ``VSS`` and 275 on ``VDD``
=====================================  ==========================================

Each crossing of a Pad strap with an M9 strap of its net holds one cut array.
The kit's via rule for V9 gives the cut size and a pitch of 78 nm, which
leaves 46 nm between cuts, less than the V9 spacing of 57 nm. The cuts are
therefore spaced by the layer's rule, 18 across the M9 strap and 39 along it.
Every M9 strap of the west arm meets all 15 straps of its net, and every strap
of the east arm, which ends at y 94.850 or 94.914 um, meets the 8 full-width
straps of its net. The strap whose centre lies at y 93.480 um ends short of
the notch as well, because it runs within 2 um of the notch's edge.

2 Check
=======

The check reads the grid back from the special wires of ``VDD`` and ``VSS``
and compares it with the abstract's M9 pins placed in the parent. An M9 strap
counts as joined where a V9 cut array of its own net lies on it, inside a Pad
strap of that net. The check fails in an orientation where a strap is not
joined, where a cut array lies on a strap of the other net, or where a grid
shape lies in the notch or within one Pad spacing of it. It prints one line
for each orientation beside the routing line, which the Makefile greps.

``make check-parent THREADS=4`` on the abstract of release 1.3 (commit
54324e7, 50 s for four orientations) gave the following lines.

.. code-block:: text

   parent R0: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   grid R0: 46 M9 straps, 0 unjoined (VDD 23 of 23, VSS 23 of 23), 30 Pad straps, 557 cut arrays, 0 cut arrays on the other net, 0 grid shapes in the notch or within 2.000 um of it
   parent MX: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   grid MX: 46 M9 straps, 0 unjoined (VDD 23 of 23, VSS 23 of 23), 30 Pad straps, 557 cut arrays, 0 cut arrays on the other net, 0 grid shapes in the notch or within 2.000 um of it
   parent MY: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   grid MY: 46 M9 straps, 0 unjoined (VDD 23 of 23, VSS 23 of 23), 30 Pad straps, 557 cut arrays, 0 cut arrays on the other net, 0 grid shapes in the notch or within 2.000 um of it
   parent R180: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   grid R180: 46 M9 straps, 0 unjoined (VDD 23 of 23, VSS 23 of 23), 30 Pad straps, 557 cut arrays, 0 cut arrays on the other net, 0 grid shapes in the notch or within 2.000 um of it

The routing result is that of release 1.3 in every orientation. Each
``parent_ORIENT.def`` now also holds the grid as the special nets ``VDD`` and
``VSS``, joined to the block's supply pins.

2.1 Faulty inputs
-----------------

``PARENT_FAULT`` builds a faulty grid. ``unjoined`` leaves out the cuts of the
easternmost ``VSS`` strap, ``notch`` runs the first strap of the notch's rows
on to the block's edge through the notch, and ``short`` adds one ``VDD`` cut
array on a ``VSS`` strap. Each of ``PARENT_FAULT=unjoined``, ``notch`` and
``short make check-parent`` failed in all four orientations and make exited 2.
The R0 lines were these.

.. code-block:: text

   grid R0: 46 M9 straps, 1 unjoined (VDD 23 of 23, VSS 22 of 23), 30 Pad straps, 549 cut arrays, 0 cut arrays on the other net, 0 grid shapes in the notch or within 2.000 um of it
   grid R0: 46 M9 straps, 0 unjoined (VDD 23 of 23, VSS 23 of 23), 30 Pad straps, 557 cut arrays, 0 cut arrays on the other net, 1 grid shapes in the notch or within 2.000 um of it
   grid R0: 46 M9 straps, 0 unjoined (VDD 23 of 23, VSS 23 of 23), 30 Pad straps, 558 cut arrays, 1 cut arrays on the other net, 0 grid shapes in the notch or within 2.000 um of it
   make: *** [Makefile:325: check-parent] Error 1

The first notch fault took the strap at y 93.480 um, which stays 0.65 um below
the notch, and the check then held only overlap, so it passed. The check now
also holds the Pad spacing to the notch, and the fault takes the first strap
that overlaps the notch's rows.

3 Drop with the parent's straps
===============================

3.1 Method
----------

``make parent-drop THREADS=4`` reads the final DEF of release 1.3 (SHA-256
5bfef9c9...) in OpenROAD and solves the static drop of each rail with its own
analysis (``scripts/parent_drop.tcl``). Instance power is each sign-off run's
power table (``power/instances.tsv``) on the workload's activity at TT, with
the specification's estimate for each SRAM macro added from the grade's limits
file, as sign-off adds it. The runs are those of the release build: the
window and the whole run at 1.47 GHz and at 1.6 GHz. The kit's RC file gives
M1 to M7 and V1 to V8. Its technology LEF gives no resistance, so M8, M9 and
Pad take the 0.401 ohm per square of M7 (12.53 ohm/um at 32 nm) and V9 the
6.3 ohm of a V8 cut, the values that sign-off's drop check sets. The analysis
reads no Liberty file, because the power it would give adds to the table's.

Three cases were solved on the same network.

* Ideal M9. The block's M9 pins are the sources, as at sign-off.
* Ends. The grid of section 1 in R0 is added, the M9 pins stop being sources,
  and each Pad strap is fed at its ends on the block's edges (23 feed points
  for each net, the straps beside the notch from the west only).
* Every 100 um. As the ends, with a feed point also every 100 um along each
  strap from the block's west edge (46 feed points for each net).

R0 stands for every orientation, because the grid is mirrored with the block
and the network is the same. A feed point is a square of the strap's width.

3.2 Results
-----------

The analysis reproduces sign-off's figure. With ideal M9 straps its worst pins
are those of sign-off, 6.955 mV on ``VDD`` and 7.459 mV on ``VSS`` at
1.47 GHz against 6.954 and 7.458 mV in sign-off's voltage file of the same
layout. Each rail carries the block's power over 0.7 V. The following table
gives the worst pin drop of each case. "Straps add" is the worst drop of the
case less that with ideal M9, and "parent may add" is what the rail has left
of 3% (21.0 mV) at the feed points. The first table gives the power, the
current of each rail, the drop with ideal M9 and the drop with the straps fed
at their ends.

=================  ====  =======  ========  ==================  ==================  ==========  ===============
Grade, span        Rail  Power    Current   Ideal M9            Ends                Straps add  Parent may add
=================  ====  =======  ========  ==================  ==================  ==========  ===============
1.47 GHz, window   VDD   79.0 mW  112.9 mA  6.95 mV (0.994%)    41.98 mV (5.997%)   35.02 mV    -20.98 mV
1.47 GHz, window   VSS   79.0 mW  112.9 mA  7.46 mV (1.066%)    43.45 mV (6.208%)   35.99 mV    -22.45 mV
1.47 GHz, whole    VDD   48.7 mW  69.5 mA   4.20 mV (0.600%)    24.30 mV (3.471%)   20.10 mV    -3.30 mV
1.47 GHz, whole    VSS   48.7 mW  69.5 mA   4.58 mV (0.654%)    24.57 mV (3.510%)   19.99 mV    -3.57 mV
1.6 GHz, window    VDD   85.7 mW  122.5 mA  7.55 mV (1.079%)    45.55 mV (6.508%)   38.00 mV    -24.55 mV
1.6 GHz, window    VSS   85.7 mW  122.5 mA  8.10 mV (1.157%)    47.16 mV (6.738%)   39.07 mV    -26.16 mV
1.6 GHz, whole     VDD   52.4 mW  74.9 mA   4.54 mV (0.649%)    26.19 mV (3.741%)   21.64 mV    -5.19 mV
1.6 GHz, whole     VSS   52.4 mW  74.9 mA   4.96 mV (0.709%)    26.47 mV (3.782%)   21.51 mV    -5.48 mV
=================  ====  =======  ========  ==================  ==================  ==========  ===============

The second table gives the drop with a feed point also every 100 um, and the
worst pin of that case.

=================  ====  ==================  ==========  =================  ===================================
Grade, span        Rail  Every 100 um        Straps add  Parent may add     Worst pin, x and y (um)
=================  ====  ==================  ==========  =================  ===================================
1.47 GHz, window   VDD   12.18 mV (1.740%)   5.22 mV     8.82 mV (1.260%)   bias SRAM, 130.6, 23.3
1.47 GHz, window   VSS   12.13 mV (1.733%)   4.67 mV     8.87 mV (1.267%)   bias SRAM, 130.6, 22.9
1.47 GHz, whole    VDD   7.34 mV (1.049%)    3.14 mV     13.66 mV (1.951%)  ``clkbuf_leaf_26_clk_core``, 65.6, 133.7
1.47 GHz, whole    VSS   8.18 mV (1.169%)    3.60 mV     12.82 mV (1.831%)  ``clkbuf_leaf_13_clk_core``, 39.7, 133.4
1.6 GHz, window    VDD   13.22 mV (1.888%)   5.67 mV     7.78 mV (1.112%)   bias SRAM, 130.6, 23.3
1.6 GHz, window    VSS   13.17 mV (1.881%)   5.07 mV     7.83 mV (1.119%)   bias SRAM, 130.6, 22.9
1.6 GHz, whole     VDD   7.94 mV (1.134%)    3.39 mV     13.06 mV (1.866%)  ``clkbuf_leaf_26_clk_core``, 65.6, 133.7
1.6 GHz, whole     VSS   8.85 mV (1.264%)    3.89 mV     12.15 mV (1.736%)  ``clkbuf_leaf_13_clk_core``, 39.7, 133.4
=================  ====  ==================  ==========  =================  ===================================

Fed at their ends alone, the straps take the rail over 3% in every case. On
the window they add 35.0 to 39.1 mV, nearly twice the whole 21.0 mV. A 3.44 um Pad strap at 0.401 ohm
per square has 29 ohm over the block's width, and each carries the current of
a 10.88 um band of the block, 7.5 mA on average at 1.47 GHz. The worst pin then
lies under the straps beside the notch (``VDD`` at the weight SRAM, x 142.4,
y 126.4 um), which are fed from the west only and end 150 um from their feed.
With a feed point every 100 um the worst pins return to those of ideal M9, the
bias SRAM on the window and the clock leaf buffers of the west arm over the
whole run.

3.3 Feed pitch
--------------

The drop of a strap between two feeds grows with the square of their
distance. At 1.6 GHz on the window the block takes 8.10 mV of the 21.0 mV on
``VSS``, and 12.90 mV is left. With half of it for the straps (6.45 mV) and
half for the parent above them, the straps' 39.07 mV between feeds 251.64 um
apart allow a distance of 251.64 x (6.45 / 39.07)^0.5 = 102.2 um, taken as
100 um. The solved figures, 5.07 to 5.67 mV added at 1.6 GHz, stay within the
6.45 mV. The check of ``make parent-drop`` fails where a rail passes 3% with
the feeds at ``PARENT_FEED_PITCH``. It passed at 100 um:

.. code-block:: text

   parent drop: 0 of 8 rails over 3% with the Pad straps fed every 100 um

and failed at 250 um, which leaves only the ends, on the 1.6 GHz window alone
(``PARENT_FEED_PITCH=250 PARENT_DROP_RUNS=ntd_1g6_window=...``, 363 s):

.. code-block:: text

   parent drop: 2 of 2 rails over 3% with the Pad straps fed every 250 um
   make: *** [Makefile:302: parent-drop] Error 1

A run with a missing power table stopped with
``parent_drop: no power table at build/signoff/ntd_missing/power/instances.tsv``
and failed as well. The whole ``make parent-drop`` took 743 s at 4 threads
and exited 0. One set of power alone took 2.4 GB.

4 Not checked
=============

* Design rules of the grid shapes. Widths, spacings and cuts follow the kit's
  technology LEF, and no deck was run on them. The router's own DRC engine
  reported nothing on the grid, and nothing either on the ``short`` fault, so
  it is no evidence.
* The parent beyond the feed points: its grid outside the block, bumps and
  package. The margin in the table is all that they may take.
* The Pad sheet resistance. The kit gives none, and M7's figure stands in for
  it as at sign-off. A thicker top layer would lower what the straps add.
* Dynamic drop, electromigration and the timing effect of the drop.
* The drop in MX, MY and R180, which was not solved, since the network is the
  same as in R0.

The SRAM power is the specification's estimate on typical-only views, and the
activity comes from a simulation without cell delays, so every drop figure is
an estimate, as sign-off's is.
