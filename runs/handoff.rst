.. ============================================================================
.. handoff.rst : hand-off views of the signed-off layout
.. ============================================================================

==========================================
Hand-off views of the signed-off layout
==========================================

1 Cause
=======

The final stage of commit 3445458 wrote the abstract with the layout tool's
own writer, which obstructs each layer in use over the whole bounding box.
The abstract therefore claimed the notch, where the texture filter unit sits,
on every layer from the implants to the Pad layer. Read back against the final
DEF, it failed on 20 layers.

.. code-block:: text

   PASS  pins             294 of 294 pins equal the DEF's in direction, use, layer and boxes
   FAIL  layer M3            1 obstructions    0 pin shapes  notch 7463.4437 um2 taken  L covered 100.00%  7463.4437 um2 outside the die
   FAIL  layer M9            1 obstructions   46 pin shapes  notch 7463.4437 um2 taken  L covered 128.20%  7463.4437 um2 outside the die
   abstract check: 20 failed

The timing models of that layout had no arc at ``scan_en``, because the func
mode holds it at 0 by case analysis. Only the func constraints were written,
from a session that had read no parasitics, and only a netlist without supply
pins.

2 Fix
=====

A views stage now writes every view from the final database, one session for
each corner, mode or netlist pair. The abstract comes from the project's own
script. It obstructs the L alone (two rectangles a layer), leaves the notch
free on every layer, keeps a lane from each signal pin to the edge it faces,
and gives the 46 M9 straps as ``VDD`` and ``VSS`` pins. The kit's technology
LEF has no ``OVERLAP`` layer (the layer is commented out), so the L is shown by
the obstructions and not by an overlap polygon.

The models free ``scan_en`` from the case analysis. Every other arc of both
models was compared, table by table, with the models of the signed-off layout,
and none changed. The SDC of both modes is written after the SPEF is read, so
that each port budget refers to a register near the extracted mean arrival.

The final stage was changed to stop writing views. It ran again and wrote a
final DEF whose SHA-256 sum (654c4ca1...) equals that of sign-off run 7's
input, so the views describe the signed-off layout.

3 Results
=========

``make handoff THREADS=4`` built the views and passed both checks. The abstract
check gave the following lines, among 35.

.. code-block:: text

   PASS  size             LEF 251.640 x 170.640, die box 251.640 x 170.640 um
   PASS  notch            1 box: 151.848 95.850 251.640 170.640
   PASS  pins             294 of 294 pins equal the DEF's in direction, use, layer and boxes
   PASS  layer M4          134 obstructions  131 pin shapes  notch free  L covered 99.99%
   PASS  layer M5          324 obstructions  161 pin shapes  notch free  L covered 99.98%
   PASS  layer M9          140 obstructions   46 pin shapes  notch free  L covered 100.00%
   PASS  layer Pad           0 obstructions    0 pin shapes  notch free
   abstract check: 0 failed

The view check gave the following lines, among 17.

.. code-block:: text

   PASS  ntd_slow.lib arcs      261 ports with an arc or check, 31 unread inputs without
   PASS  ntd_fast.lib arcs      261 ports with an arc or check, 31 unread inputs without
   PASS  ntd_func.sdc text      func: clock periods 680.0000 1250.0000 ps, 542 port delays in plain numbers
   PASS  ntd_shift.sdc text     shift: clock periods 5000.0000 5000.0000 ps, 0 port delays in plain numbers
   PASS  ntd.spef paths         no path of this machine
   view check: 0 failed

Both checks were seen to fail. The abstract check failed on a copy of the
abstract with ``req_valid`` moved by 48 nm and a 10 x 10 um obstruction added
on M3 in the notch (``make check-abstract ABSTRACT_LEF=...``). The view check
failed on the SS model of the signed-off layout.

.. code-block:: text

   FAIL  pins             293 of 294 pins equal the DEF's in direction, use, layer and boxes
         req_valid boxes M5 152880 95350 152904 95750, DEF M5 152832 95350 152856 95750
   FAIL  layer M3            3 obstructions    0 pin shapes  notch 100.0000 um2 taken  L covered 100.00%  100.0000 um2 outside the die
   abstract check: 2 failed

   FAIL  ntd_slow.lib arcs      260 ports with an arc or check, 31 unread inputs without; none on scan_en

The views before and after are compared in the following table.

====================================  ===============================  ===============================
Item                                  Before (commit 3445458)          After
====================================  ===============================  ===============================
layers with shapes in the notch       20 of 31                         0 of 31
abstract pins equal to the DEF        294 of 294                       294 of 294
read ports with an arc, SS and FF     260 of 261                       261 of 261
constraints written                   func                             func and shift
netlists                              without supply pins              without and with
====================================  ===============================  ===============================

The 31 ports without an arc are the request bits that nothing reads. The
views stage took 27 s at 4 threads, the abstract under 1 s, and the abstract
check 6 s.

The model figures at the request, return and fill ports were compared with the
port budgets and with the port slacks of sign-off run 7 (``make port-timing``).
The model is 6 to 35 ps more optimistic than sign-off, because sign-off counts
the budgets from the derated arrival at the reference register and counts the
input driver. The integration notes give the tables (section 6.2, "Timing
models in a parent").

4 Not run
=========

No sign-off ran on these views. The abstract was read back by OpenROAD only,
and was not placed or routed in a parent, so pin access through the lanes is
untried. No model of the shift mode was written. The port comparison reads
the models at fixed slews of 20 and 10 ps and does not split the remainder
between the input driver and the slew.
