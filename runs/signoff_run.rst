.. ============================================================================
.. signoff_run.rst : whole sign-off run on the routed layout
.. ============================================================================

===========================================
Run 5: whole sign-off with the record file
===========================================

The sign-off command ran whole (``signoff run signoff/ntd.toml -j 8``, 18
minutes) on the layout that commit c1b8924 builds, after commit 67fc44c had
added ``runs/signoff.csv`` and emptied the pending list. The run before it,
with ``--record``, had passed 28 checks and failed only the record check on the
pending row for the missing file. Its last lines follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  bench        14 of 14 items passed, 227 s
   PASS  parasitics   3 of 3 items passed, 230 s
   PASS  electrical   13 of 13 items passed, 236 s
   PASS  slack        39 of 39 items passed, 243 s
   PASS  corners      11 of 11 items passed, 251 s
   PASS  grid         7 of 7 items passed, 263 s
   PASS  crossings    5 of 5 items passed, 277 s
   PASS  coverage     6 of 6 items passed, 318 s
   PASS  lvs          7 of 7 items passed, 322 s
   PASS  macros       15 of 15 items passed, 590 s
   PASS  routing      6 of 6 items passed, 643 s
   PASS  rtl          7 of 7 items passed, 653 s
   PASS  power        4 of 4 items passed, 688 s
   PASS  exceptions   3 of 3 items passed, 782 s
   PASS  clocks       10 of 10 items passed, 782 s
   PASS  sdc          21 of 21 items passed, 782 s
   PASS  constrained  19 of 19 items passed, 782 s
   PASS  gatesim      20 of 20 items passed, 850 s
   PASS  ir           2 of 2 items passed, 914 s
   PASS  drc          3 of 3 items passed, 1048 s
   PASS  mutants      2 of 2 items passed, 1058 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the final layout all passed except the L
utilization, 66.3% against the starting 63% (63.4% at placement). The growth is
about 7,700 hold buffers, 6,040 of them on scan inputs, and 1,500 clock
buffers. It stands in the pending list as a project row. The figures are
estimates where they rest on the SRAMs' typical-only views (slack through the
macros, power and IR drop).

Run 6 removed that miss by stitching the scan chains by clock gate (scan hold
record).
