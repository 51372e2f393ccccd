.. ============================================================================
.. release_1_4.rst : sign-off and hand-off of release 1.4
.. ============================================================================

==================================================
Run 34: sign-off and hand-off of release 1.4
==================================================

1 Run
=====

Release 1.4 keeps the layout, RTL and sign-off configuration of release 1.3
and changes the hand-off views and their checks, recorded in "Models of both
modes and parent constraints", "Parent supply grid and the static drop with
it", "Parent timing by orientation" and section 6 of "Mutant proof of the
hidden ReLU select".

Run 34 is ``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a clean
checkout of commit 5ce5028 with an empty build folder. It ran from 17:58 to
18:44 (2,718 s), flow and both sign-offs and ``make checks`` included. Its
final DEF and GDS are those of runs 30 to 32 byte for byte (SHA-256
5bfef9c992f1800f... and 0bc32e16a5261979...), so every layout figure of
release 1.3 stands, and ``runs/signoff.csv`` was not renewed. ``make -j2
handoff`` and ``make check-parent`` then ran on the same build.

2 Verdicts
==========

The run ended as follows.

.. code-block:: text

   figures: ... synth_cells=62526 ... cell_area_um2=11883 ... power_mw=79.009 period_ns=0.68 setup_slack_ns=0.063486 hold_slack_ns=0.005679 ...
   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ntd_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS vt/slvt: 11.16% SLVT (7709 cells), 14.05% LVT, 74.79% RVT, limit 32%
   PASS repair/area: 1171 repair buffers of 102.2 um2, 0.87% of 11761.0 um2 standard cell area, limit 5%
   PASS power window: every configuration holds the run's sustained window
   exit 0 after 2718 s

The release bars passed at both grades, the lock and record checks among
them, with the project's own row of the missed power target of release 1.3
as the only entry of ``signoff/pending``. Every check of ``make checks``
passed.

3 Hand-off
==========

``make -j2 handoff`` took 261 s and ended with the following lines, each
grade's model comparison covering the func and shift modes at SS and FF in
one session.

.. code-block:: text

   view check: 0 failed
   pin table: 294 pins, 346 rows, 0 differences, 19 longer supply shapes against tests/cases/pins_rel10.txt
   abstract check: 0 failed
   model context ntd func SS setup: 242 ports compared (1 with the flat layout), 48 left out by the plan, bound 5.0 ps
   model context ntd func SS hold: 240 ports compared (0 with the flat layout), 50 left out by the plan, bound 1.0 ps
   model context ntd shift FF hold: 17 ports compared (0 with the flat layout), 273 left out by the plan, bound 1.0 ps
   model context ntd: 0 failed
   model context ntd_1g6: 0 failed

Every per-group line of the model comparison equals that of the run on the
build of run 30 (``runs/parent_views.rst``), so the figures of integration
notes section 6.2 hold for the release build. The worst optimism of a model
is 0.8 ps for setup (``req_valid`` at SS) and 0.1 ps for hold, at both
grades.

4 Parent check
==============

``make check-parent`` took 90 s at 8 threads. Each orientation routed its 140
nets with no violation, joined all 46 M9 straps with the Pad grid, and met
every budget at both corners and grades with the parent's wires.

.. code-block:: text

   parent R0: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   grid R0: 46 M9 straps, 0 unjoined (VDD 23 of 23, VSS 23 of 23), 30 Pad straps, 557 cut arrays, 0 cut arrays on the other net, 0 grid shapes in the notch or within 2.000 um of it
   parent timing R0 SS: 0 failures
   parent timing R0 FF: 0 failures
   slack MX SS ntd_1g6 setup req_valid    1 of   1 pins, worst   15.02 ps at req_valid, model-only   17.38 ps there
   slack R0 FF ntd hold req_data    65 of  65 pins, worst   12.61 ps at req_data[8], model-only   13.24 ps there
   exit 0 after 90 s

MX, MY and R180 gave the same routing and grid lines and 0 failures. The
tightest port in any orientation is ``req_valid`` at SS at 625 ps, 15.0 ps in
MX against 17.4 ps for the model alone, and the tightest hold 12.6 ps at FF
(``req_data[8]``, R0).

5 Not run
=========

``make parent-drop`` was not repeated on this build. Its figures come from
commit 54324e7 on the same final DEF (run 33). ``.ci/run`` on a clean
checkout of commit f7dede6, which names this release, with an empty home
folder and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, passed 13 of
13 steps in 918 s.
