.. ============================================================================
.. release_1_3.rst : sign-off of release 1.3 against release 1.2
.. ============================================================================

=======================================
Runs 30 and 31: sign-off of release 1.3
=======================================

1 Runs
======

Release 1.3 lowers the standard cells' power on the sustained window of the
workload run at both grades, with release 1.2's outline, pins, macro
positions and testbench. Three changes went in, recorded in "Runs 25 to 30:
standard-cell power of sustained decoding".

- The power check of both configurations judges the sustained window, and
  two configurations of their own keep the whole-run figure.
- The lane's operand enable leaves out the output rows whose operands are
  current (commit 89bc103), with a proof of the old enable's equality.
- A threshold recovery stage follows the ECO stage.

Run 30 built the layout at 8 threads from commit 0f80eb3, and the sign-off
command ran with ``signoff/ntd.toml`` and then ``signoff/ntd_1g6.toml``, both
with ``--record``, which renewed both rows of ``runs/signoff.csv``. ``make
checks`` on the final layout followed, then ``make handoff``, ``make
check-parent`` and ``make power-whole-run`` on the same build.

Run 31 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit 7ad2d34 with an empty build folder, at 8 threads, and run 32 the same
from commit 5b1d91f, whose model check of ``make handoff`` takes the flat
layout's slack for ``ret_ready`` at SS. Its final DEF and GDS
are those of run 30 byte for byte (SHA-256 5bfef9c992f1800f... and
0bc32e16a5261979...). Its result is given in section 5.

2 Verdicts
==========

Run 30 ended as follows, at 1.47 GHz and at 1.6 GHz.

.. code-block:: text

   figures: ... synth_cells=62526 ... cell_area_um2=11883 ... power_mw=79.009 period_ns=0.68 setup_slack_ns=0.063486 hold_slack_ns=0.005679 ...
   SIGNOFF PASS ntd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=62526 ... cell_area_um2=11883 ... power_mw=85.716 period_ns=0.625 setup_slack_ns=0.008486 hold_slack_ns=0.005679 ...
   SIGNOFF PASS ntd_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks`` then passed every check on the same layout, the new power
window check among them.

3 Figures
=========

The main figures of release 1.3 against release 1.2 are given in the
following table. Release 1.2's figures are those of run 23, and its power on
the window those of run 25. Both columns of each release are the same layout.

=======================================  ================  ================  ================  ================
Figure                                   Release 1.2,      Release 1.3,      Release 1.2,      Release 1.3,
                                         680 ps            680 ps            625 ps            625 ps
=======================================  ================  ================  ================  ================
setup WNS, SS, func                      +70.7 ps          +63.5 ps          +15.7 ps          +8.5 ps
hold WNS, FF, func and shift             +6.9 ps           +5.7 ps           +6.9 ps           +5.7 ps
setup WNS, SS, shift                     +369 ps           +371 ps           +314 ps           +316 ps
synthesized cells                        61,621            62,526            61,621            62,526
function cells (placed, no taps)         68,733            69,065            68,733            69,065
standard-cell area, spares included      11,944 um2        11,883 um2        11,944 um2        11,883 um2
spare groups                             88                87                88                87
SLVT share of function cells (routed)    23.4%             11.2%             23.4%             11.2%
hold buffers                             1,478             843               1,478             843
repair buffers on stall, enable and      0.98%             0.87%             0.98%             0.87%
broadcast nets
standard cells, sustained window         40.41 mW          38.25 mW          43.84 mW          41.51 mW
power, sustained window (TT)             81.2 mW           79.0 mW           88.1 mW           85.7 mW
standard cells, whole run                20.99 mW          19.61 mW          22.56 mW          21.08 mW
leakage (TT)                             2.56 mW           2.45 mW           2.56 mW           2.45 mW
clock power, window (TT)                 8.47 mW           7.63 mW           9.19 mW           8.28 mW
static drop on the window, VDD           0.99%             0.99%             1.08%             1.08%
static drop on the window, VSS           1.07%             1.07%             1.16%             1.16%
``clk_core`` tree buffers                1,520             1,372             1,520             1,372
``clk_core`` insertion, SS, flow         302.1 ps          271.9 ps          302.1 ps          271.9 ps
port-register skew, SS, func             9.9 ps            9.3 ps            9.9 ps            9.3 ps
clock-tree slew, SS                      44.7 ps           45.8 ps           44.7 ps           45.8 ps
``req_valid`` setup slack, SS            77.3 ps           71.5 ps           22.3 ps           16.5 ps
DRC markers beyond stock, LVS            0, clean          0, clean          0, clean          0, clean
=======================================  ================  ================  ================  ================

The drop on the window is the same in both releases to the hundredth of a
point, because its worst node at each net is the bias SRAM, whose power is
the specification's estimate. Setup at 625 ps fell by 7.2 ps, which the
recovery stage spent above its floor (design plan, section 9.4). Hold at FF
fell by 1.2 ps with 635 fewer hold buffers.

4 Hand-off
==========

``make handoff`` on run 30 gave the following lines, after the model check
took the flat layout's slack for a port that sign-off lists no path from. A
first run failed on ``ret_ready`` at SS at both grades (integration notes,
section 6.2).

.. code-block:: text

   abstract check: 0 failed
   view check: 0 failed
   pin table: 294 pins, 346 rows, 0 differences, 19 longer supply shapes against tests/cases/pins_rel10.txt
        ret_ready: no path of its own at sign-off, flat layout 98.8 ps
   model context ntd SS: 258 ports compared, 0 failed, bound 5.0 ps
   model context ntd FF: 258 ports compared, 0 failed, bound 5.0 ps
        ret_ready: no path of its own at sign-off, flat layout 43.8 ps
   model context ntd_1g6 SS: 258 ports compared, 0 failed, bound 5.0 ps
   model context ntd_1g6 FF: 258 ports compared, 0 failed, bound 5.0 ps

The worst optimism of a model in the parent is 2.7 ps at SS (``req_valid``)
and 1.0 ps at FF (``req_data[25]``) at both grades, against 2.0 and 1.0 ps in
release 1.2. ``make check-parent`` on the abstract of run 30 gave the
following lines.

.. code-block:: text

   parent R0: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   parent MX: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   parent MY: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   parent R180: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations

The ``clk_core`` mean arrival at the registers at SS fell from 304.3 to
274.2 ps, so a parent balanced for release 1.2 must be balanced again
(integration notes, section 5).

5 Release run
=============

Run 31 ran from 12:14 to 13:05 at 8 threads, flow and both sign-offs and
``make checks`` included, and ended as follows.

.. code-block:: text

   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ntd_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS vt/slvt: 11.16% SLVT (7709 cells), 14.05% LVT, 74.79% RVT, limit 32%
   PASS repair/area: 1171 repair buffers of 102.2 um2, 0.87% of 11761.0 um2 standard cell area, limit 5%
   PASS power window: every configuration holds the run's sustained window
   exit 0

The release bars passed at both grades, the lock and record checks among
them, with the project's own row of the missed power target in
``signoff/pending``. Every check of ``make checks`` passed.

Run 32 ran from 13:31 to 14:19 on commit 5b1d91f in the same way. Its final
DEF was that of runs 30 and 31 byte for byte, and it ended with the same
lines: SIGNOFF PASS with the release bars at both grades (29 passed each) and
every check of ``make checks`` passed, ``exit 0``. ``make handoff`` on the same build then
passed its four checks at both grades, 258 ports compared at SS and FF with
none failed, and linked the views into ``build/ntd/handoff/``. Commit
5b1d91f is release 1.3.
