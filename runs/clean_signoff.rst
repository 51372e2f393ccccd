.. ============================================================================
.. clean_signoff.rst : make signoff from a clean checkout
.. ============================================================================

==============================================
Run 7: make signoff from a clean checkout
==============================================

``make signoff`` ran once in a fresh clone of commit 3445458, with an empty
build folder and an empty home folder. It synthesized and laid out the design
to GDS and timing views (110 s of stages at 8 threads), ran the whole sign-off
command (``-j 8``, 23 minutes), and then the project's own checks on the final
layout (7 minutes), 32 minutes in all. The layout and the sign-off figures equal
those of run 6, and the record check compared them with ``runs/signoff.csv``.
Every check passed. The exit status of that run was not kept, so the target
ran a second time in the same clone. It rebuilt nothing, gave the same SIGNOFF
PASS and the same totals of the own checks, and exited with status 0.

The sign-off command's check lines follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  crossings    5 of 5 items passed, 276 s
   PASS  grid         7 of 7 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  parasitics   3 of 3 items passed, 307 s
   PASS  electrical   13 of 13 items passed, 308 s
   PASS  corners      11 of 11 items passed, 317 s
   PASS  coverage     6 of 6 items passed, 319 s
   PASS  slack        39 of 39 items passed, 319 s
   PASS  bench        14 of 14 items passed, 347 s
   PASS  lvs          7 of 7 items passed, 392 s
   PASS  rtl          7 of 7 items passed, 527 s
   PASS  macros       15 of 15 items passed, 686 s
   PASS  power        4 of 4 items passed, 864 s
   PASS  exceptions   3 of 3 items passed, 1024 s
   PASS  clocks       10 of 10 items passed, 1024 s
   PASS  sdc          21 of 21 items passed, 1025 s
   PASS  constrained  19 of 19 items passed, 1025 s
   PASS  ir           2 of 2 items passed, 1049 s
   PASS  routing      6 of 6 items passed, 1049 s
   PASS  gatesim      20 of 20 items passed, 1059 s
   PASS  mutants      2 of 2 items passed, 1312 s
   PASS  drc          3 of 3 items passed, 1378 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks gave the following totals, in the order of
``make checks``: the flow's reports (8 lines, all passed), the floorplan check
(10 lines, all passed), then the scripts below.

.. code-block:: text

   2 passed, 0 failed
   4 passed, 0 failed
   12 passed, 0 failed
   18 passed, 0 failed
   30 passed, 0 failed

These are the Vt share, the repair buffers, the clock-tree slew at three
corners in both modes, the scan shift simulation and the four-state
simulation after each reset.
