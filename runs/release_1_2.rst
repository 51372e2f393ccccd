.. ============================================================================
.. release_1_2.rst : sign-off of release 1.2 against release 1.1
.. ============================================================================

=======================================
Runs 23 and 24: sign-off of release 1.2
=======================================

1 Runs
======

Release 1.2 adds a 1.6 GHz speed grade to the block and closes the layout at
its 625 ps, with the RTL of commit 9f26109 and release 1.1's outline, pins
and macro positions. Three changes went in, each with its own record.

- The core period as a variable of both SDC files, a second sign-off
  configuration for the grade, and a threshold plan that makes every clock
  gate and tree cell SLVT and the registers on late paths too (record
  "Closing the 1.6 GHz grade", runs 19 and 20).
- The M8 straps centred on rails of their own net (record "M8 straps centred
  on their rails", run 21).
- The clock trunk rule on M5 and M7 only (record "Global-route edges over
  the derated capacity", run 22).

Run 23 joined the three at 8 threads (commit 5edbf75). The flow built the
layout to GDS, and the sign-off command ran first with
``signoff/ntd.toml`` and then with ``signoff/ntd_1g6.toml``, both with
``--record``, which renewed both configurations' rows of
``runs/signoff.csv``. ``make checks`` on the final layout followed, then
``make handoff`` and ``make check-parent`` on the same build.

Run 24 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
the release commit with an empty build folder, at 8 threads. Its result is
given in section 6.

2 Verdicts
==========

Run 23 ended as follows, at 1.47 GHz and at 1.6 GHz.

.. code-block:: text

   figures: ... cell_area_um2=11944 ... power_mw=50.05 period_ns=0.68 setup_slack_ns=0.070716 hold_slack_ns=0.006863
   SIGNOFF PASS ntd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=11944 ... power_mw=53.925 period_ns=0.625 setup_slack_ns=0.015716 hold_slack_ns=0.006863 ...
   SIGNOFF PASS ntd_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks`` then passed every check on the same layout, before the
grade's design-file check joined them.

3 Figures
=========

The main figures of release 1.2 against release 1.1 are given in the
following table. Release 1.1's figures are those of run 18. The 1.6 GHz
column is the same layout judged at 625 ps.

=======================================  ================  ================  ================
Figure                                   Release 1.1       Release 1.2       Release 1.2,
                                         (680 ps)          (680 ps)          1.6 GHz (625 ps)
=======================================  ================  ================  ================
setup WNS, SS, func                      +14.1 ps          +70.7 ps          +15.7 ps
hold WNS, FF, func and shift             +6.7 ps           +6.9 ps           +6.9 ps
setup WNS, SS, shift                     +376 ps           +369 ps           +314 ps
setup WNS at 625 ps, extracted SPEF      -40.9 ps          +15.7 ps          +15.7 ps
function cells (placed, no taps)         67,870            68,733            68,733
standard-cell area, spares included      11,831 um2        11,944 um2        11,944 um2
L utilization, final                     65.2%             65.5%             65.5%
SLVT share of function cells (routed)    15.1%             23.4%             23.4%
hold buffers                             1,454             1,478             1,478
repair buffers on stall, enable and      0.84%             0.98%             0.98%
broadcast nets
power on the workload (TT)               48.8 mW           50.1 mW           53.9 mW
leakage (TT)                             2.45 mW           2.59 mW           2.59 mW
clock power (TT)                         5.0 mW            5.7 mW            6.2 mW
static drop, VDD                         0.53%             0.73%             0.79%
static drop, VSS                         0.69%             0.56%             0.61%
``clk_core`` insertion, SS, mean         387.2 ps          302.1 ps          302.1 ps
port-register skew, worst corner         10.6 ps           12.9 ps           12.9 ps
clock-tree slew, SS                      43.6 ps           44.7 ps           44.7 ps
``req_valid`` setup slack, SS            28.4 ps           77.3 ps           22.3 ps
DRC markers beyond stock, LVS            0, clean          0, clean          0, clean
=======================================  ================  ================  ================

Setup at 1.47 GHz gained 56.6 ps, the 55 ps of the shorter period that the
flow now closes at and 1.6 ps more. Hold at FF is unchanged within 0.2 ps,
with 24 more hold buffers, although 1,781 registers and every gate and tree
cell became SLVT. The ``VDD`` drop rose by 0.2 points, its worst node now at a
clock leaf buffer at the top of the west arm (x 70.0, y 167.7 um) instead of
the bias SRAM, and the ``VSS`` drop fell. That node lies in the top row of the
pin channel between index SRAMs 4 and 5, about 8 um above the nearest ``VDD``
M8 strap (y 159.57 um), where the clock leaf buffer, a hold buffer and logic
sit. The worst ``VDD`` node of that channel (x 60 to 80 um, y above 160 um)
read 2.79 mV in release 1.1 and 5.08 mV in run 23, from each run's
``ir/VDD.voltage.csv``. It was not worked on. The port-register skew is the largest of the sign-off command's
corners and modes.

4 Hand-off
==========

``make handoff`` on run 23 gave the following lines.

.. code-block:: text

   abstract check: 0 failed
   PASS  ntd_func.sdc bounds        func at 680 ps: clk_core 680 ps, 4 set_max_delay, all at the period
   PASS  ntd_shift.sdc bounds       shift at 680 ps: 4 set_max_delay, all at the period
   PASS  ntd_1g6_func.sdc bounds    func at 625 ps: clk_core 625 ps, 4 set_max_delay, all at the period
   PASS  ntd_1g6_shift.sdc bounds   shift at 625 ps: 4 set_max_delay, all at the period
   view check: 0 failed
   pin table: 294 pins, 346 rows, 0 differences, 19 longer supply shapes against tests/cases/pins_rel10.txt
   model context ntd SS: 258 ports compared, 0 failed, bound 5.0 ps
   model context ntd FF: 258 ports compared, 0 failed, bound 5.0 ps
   model context ntd_1g6 SS: 258 ports compared, 0 failed, bound 5.0 ps
   model context ntd_1g6 FF: 258 ports compared, 0 failed, bound 5.0 ps

The worst optimism of a model in the parent is 2.0 ps at SS
(``req_data[12]``) and 1.0 ps at FF (``req_data[74]``) at both grades, against
2.2 and 1.1 ps in release 1.1. The 19 longer supply shapes are the nine ``VSS`` straps of release 1.1 and ten
``VDD`` straps of the east arm, whose north ends moved from y 94.850 to
94.914 um with the M8 strap that now lies on their rail. ``make
check-parent`` on the abstract of run 23 gave the following lines.

.. code-block:: text

   parent R0: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   parent MX: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   parent MY: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   parent R180: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations

5 Release 1.1 rebuilt
=====================

A checkout of commit 1149800 beside the project's locked limits fails the
sign-off command's lock check, since those limits now hold the grade's file.

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 19 locked files are missing or changed: signoff/ntd_1g6.limits.toml

Commit b9f79cf (release 1.0) gave the same lines. The rest of either sign-off
was not run again.

6 Release run
=============

Run 24 checks out the release commit into a new folder with an empty build
folder and runs ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, which
builds the layout, runs the sign-off command at both grades with the release
bars, and then the project's own checks.

Run 24 checked out commit a6bd42b and took 39 minutes. Its layout is that of
run 23: the final DEF and GDS have the same SHA-256 sums (4a59eaad... and
c80f841a...). The lock and record checks, which run 23 could not compare,
passed at both grades, and each ``report.json`` gives ``release`` true. It
ended as follows.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ntd_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   30 passed, 0 failed
   grade design check: 0 failed

Every own check of ``make checks`` passed, the grade's design-file check among
them. Commit a6bd42b is release 1.2.

7 Not checked
=============

The sign-off command's antenna, frozen, rebuilt, levels and faults checks had
nothing to judge, as in release 1.1. No fix has been made with a spare cell.
The parent of ``make check-parent`` has no power grid, and only the router's
own checks ran on it. Hold was not compared between the models and sign-off,
and there is no shift-mode model. Only the R0 placement of the block was
timed. The data-flow clustering of the clock tree was not tried, and only one
placement of each run was made.
