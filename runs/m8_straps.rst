.. ============================================================================
.. m8_straps.rst : M8 straps centred on their own rails
.. ============================================================================

=========================================
Run 21: M8 straps centred on their rails
=========================================

1 Cause
=======

The core grid's M8 straps are 0.288 um wide and repeat every 40 rows
(10.8 um) for each net. The grid script meant each to lie on a rail of its
own net, ``VSS`` on even row edges and ``VDD`` on odd ones. Its offset was
four rows less half a strap width, as if the grid counted the offset to a
strap's lower edge. The grid counts it from the core's lower edge
(y 2.160 um) to the strap's centre, so every strap lay 0.144 um below its
own rail and covered the other net's rail 0.126 um below its centre. That
rail got no stack where an M9 strap crossed it.

The strap positions were read from the grid stage's DEF (``make pdn
THREADS=4``). They are given in the following table, where *k* runs over the
straps of a net.

=====  ======  ======================  ======================  ==================================
Net    Straps  Centre before (um)      Centre after (um)       Rail under the strap, before
=====  ======  ======================  ======================  ==================================
VSS    16      3.096 + 10.8 *k*        3.240 + 10.8 *k*        ``VDD`` at 2.970 + 10.8 *k*
VDD    15      8.226 + 10.8 *k*        8.370 + 10.8 *k*        ``VSS`` at 8.100 + 10.8 *k*
=====  ======  ======================  ======================  ==================================

2 Fix
=====

The offset is now four rows (1.080 um) with no half width taken off. The
spacing within a pair stays 19 rows less one width, which puts each ``VDD``
strap 19 rows above its ``VSS`` strap. All 31 straps now lie centred on a rail
of their own net and cover no rail of the other net. A rail under its own
net's M8 strap still gets no stack at an M9 crossing, and is tied to that
strap by the M5 straps. The grid stage now prints each net's stack share and
lowest strap, which its check of 85% uses.

The stack check was seen to fail on a copy of the grid script with the M5
straps moved under the M9 straps (offset ``$m9_offset``). It stopped the
stage with ``[ERROR FLW-0030] 46 M9 straps reach too few rails through their
stacks.`` and printed ``M9 VSS stacks on 0 of 3716 rail crossings (0.0%),
lowest strap 0.0%``.

3 Result
========

Both layouts were built with ``make flow gds THREADS=4`` at the 625 ps core
period of the worktree. The layout before is commit cb990f9, built from a
copy of that commit in its own build folder. The layout after is commit
e659573. The drop comes from ``signoff run signoff/ntd.toml --only grid,ir
--out FOLDER`` on each layout, which timed and simulated the power at the
1.47 GHz configuration. The figures are given in the following table.

==================================  ==========================  ==========================
Figure                              Before (cb990f9)            After (e659573)
==================================  ==========================  ==========================
M8 strap centre to own rail         -0.144 um                   0.000 um
stacks on ``VDD`` rail crossings    3,363 of 3,726 (90.3%)      3,564 of 3,734 (95.4%)
stacks on ``VSS`` rail crossings    3,353 of 3,716 (90.2%)      3,531 of 3,724 (94.8%)
lowest strap, ``VDD`` / ``VSS``     89.7% / 89.6%               95.1% / 94.0%
setup WNS at SS (625 ps)            -7.6 ps                     -7.0 ps
hold WNS at SS / FF                 35.9 / 10.0 ps              35.1 / 11.0 ps
router violations                   0                           0
static drop, ``VDD``                0.565% (3.95 mV)            0.563% (3.94 mV)
static drop, ``VSS``                0.698% (4.89 mV)            0.671% (4.70 mV)
power in the drop check             49.5 mW                     49.6 mW
longer supply shapes, pin table     9                           19
==================================  ==========================  ==========================

Both checks passed on both layouts. The worst ``VDD`` node lies at the top of
the west arm (x 16.605, y 168.21 um) in both. In release 1.1 (run 17) it lay
at the bias SRAM, with 0.528% on ``VDD`` and 0.688% on ``VSS``. The layouts of
this record close at 625 ps, so only their pair shows what the grid change
gives. It lowers the drop by about 0.2 mV on ``VSS`` and barely changes
``VDD``, so no new drop map was made.

4 Pins
======

``make build/ntd/views/ntd.lef`` and ``make check-pins`` passed on the layout
after, with no difference and 19 longer supply shapes. Nine are the ``VSS``
straps of release 1.1, and ten are new:

.. code-block:: text

   NOTE VDD: M9 149.876 2.151 151.476 94.850 in the table, M9 149.876 2.151 151.476 94.914 in the abstract
   ...
   NOTE VDD: M9 247.796 2.151 249.396 94.850 in the table, M9 247.796 2.151 249.396 94.914 in the abstract
   pin table: 294 pins, 346 rows, 0 differences, 19 longer supply shapes against tests/cases/pins_rel10.txt

They are the ten ``VDD`` straps of the east arm, at west edges 149.876 to
247.796 um. The M8 ``VDD`` strap on the row edge at y 94.770 um runs on across
the east arm above its top row and now reaches y 94.914 um, and these straps
end there to cover their vias onto it, 64 nm further north than before. The
same check on the layout before gave the nine ``VSS`` straps alone. ``make
check-abstract`` passed on the layout after with the notch free on every
layer. The integration notes give the new extent (section 4.1).

5 Not run
=========

The whole sign-off was not run, nor ``make checks``, DRC, LVS, the views'
and models' checks of ``make handoff`` or ``make check-parent``. The 1.6 GHz
configuration was not run. The drop rests on the SRAM power estimates of the
requirement and assumes ideal supplies on the 23 M9 straps of each net. The
layout was not closed at 625 ps, and no work was done on its timing.
