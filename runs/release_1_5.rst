.. ============================================================================
.. release_1_5.rst : sign-off and hand-off of release 1.5
.. ============================================================================

==================================================
Run 40: sign-off and hand-off of release 1.5
==================================================

1 Runs
======

Release 1.5 keeps the layout, RTL and sign-off configuration of releases 1.3
and 1.4, and adds the crosstalk analysis, the glitch screen, the parent
constraints' port shifts and the layout trials, recorded in "Crosstalk bound
and glitch screen".

Run 39 was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a clean
checkout of commit b83179f with an empty build folder, before the glitch
screen joined ``make checks``. It took 51 minutes, flow, both sign-offs and
``make checks`` included, and ``make -j2 handoff`` then passed on its build.
Run 40 repeated it on commit ad382b8 (67 minutes), then ``make -j2 handoff``
and ``make check-parent`` ran on the same build. Its ``make checks`` failed on
one check: ``make check-si`` took the glitch screen's four pending rows for
rows of its own and failed them for having nothing failing under them.
Commit 5500ac1 restricts that rule to the bound's rows, and ``make check-si``
from a checkout of it then passed on run 40's build. Commit 5500ac1 is
release 1.5, and changes nothing else. Both runs rebuilt
the layout of runs 30 to 34 byte for byte (DEF SHA-256 5bfef9c992f1800f...,
GDS 0bc32e16a5261979...), so every layout figure of release 1.4 stands, and
``runs/signoff.csv`` was not renewed. The flow's tools returned their stages
within seconds for inputs that they had seen, so the flow took under three
minutes of each run.

2 Verdicts
==========

Run 40 ended as follows, with the check of commit 5500ac1 after it.

.. code-block:: text

   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ntd_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS vt/slvt: 11.16% SLVT (7709 cells), 14.05% LVT, 74.79% RVT, limit 32%
   PASS repair/area: 1171 repair buffers of 102.2 um2, 0.87% of 11761.0 um2 standard cell area, limit 5%
   PASS power window: every configuration holds the run's sustained window
   si_glitch: 2700 nets, 10493 screens, 244 nets and 837 screens over the limit
   OPEN si_glitch: 173 clock nets over the limit, listed as crosstalk-glitch-clock
   OPEN si_glitch: 140 gated nets over the limit, listed as crosstalk-glitch-gated
   OPEN si_glitch: 1 reset nets over the limit, listed as crosstalk-glitch-reset
   OPEN si_glitch: 70 scan_en nets over the limit, listed as crosstalk-glitch-scan_en
   FAIL: crosstalk-glitch-clock is listed in signoff/pending, but nothing fails under it   (check-si, ad382b8)
   check-si: PASS with listed items                                                         (check-si, 5500ac1)

The release bars passed at both grades, the lock and record checks among
them. Every other check of ``make checks`` passed.

The sign-off figures equal those of run 34, among them 79.009 mW at
1.47 GHz and 85.716 mW at 1.6 GHz of power on the sustained window, so the
standard cells' power did not change. The pending list holds the project's
row of the power target of release 1.3 and fourteen crosstalk rows, ten of
the bound and four of the glitch screen, each of which ``make check-si`` and
``make check-glitch`` found failing as listed.

3 Hand-off and parent check
===========================

``make -j2 handoff`` took 6 min 11 s on run 40's build and ended with the
following lines.

.. code-block:: text

   view check: 0 failed
   pin table: 294 pins, 346 rows, 0 differences, 19 longer supply shapes against tests/cases/pins_rel10.txt
   abstract check: 0 failed
   model context ntd: 0 failed
   model context ntd_1g6: 0 failed

``make check-parent`` then took 1 min 51 s. Each orientation routed its 140
nets with no violation, joined all 46 M9 straps with the Pad grid, and met
every budget at both corners and grades, timed at factor 1 with the
crosstalk shifts taken back out of the budgets.

.. code-block:: text

   parent R0: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   grid R0: 46 M9 straps, 0 unjoined (VDD 23 of 23, VSS 23 of 23), 30 Pad straps, 557 cut arrays, 0 cut arrays on the other net, 0 grid shapes in the notch or within 2.000 um of it
   slack MX SS ntd_1g6 setup req_valid    1 of   1 pins, worst   14.94 ps at req_valid, model-only  -67.22 ps there

The model-only figure counts the budget with the shift, which is the block's
own miss at the bound.

4 Continuous integration
========================

``.ci/run`` on a clean clone of commit ad382b8, with a home folder of its own
and an environment of only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``, passed
all 13 steps in 16 min 51 s. Commit 5500ac1 changes only
``scripts/check_si.py``, which CI does not run.
