.. ============================================================================
.. release.rst : runs 12 and 13, clean sign-off of release 1.0
.. ============================================================================

=============================================
Runs 12 and 13: clean sign-off of release 1.0
=============================================

1 Runs
======

Both runs start from a clean checkout, with the build folder empty, and run
``make signoff`` at 8 threads, which builds the layout to GDS and the views,
runs the whole sign-off command and then ``make checks``.

- Run 12 is commit 1538dcc, the last commit that changes the flow, the
  constraints or the sign-off configuration. It took 33 minutes.
- Run 13 is commit b9f79cf, release 1.0, with ``SIGNOFF_ARGS=--release``,
  which adds the sign-off command's release bars. It took 30 minutes. Between
  the two commits only documents and run records changed.

Both rebuilt the layout of run 11 exactly. The final DEF and GDS of run 12 have
the SHA-256 sums of run 11's (57ae9df7... and 0a685500...), and its figures
equal run 11's but for the simulator's run time. The flow's stages took 227 s,
the GDS and views 35 s.

2 Verdicts
==========

Run 12 ended as follows.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   30 passed, 0 failed

Run 13 ended with the release bars met, as ``report.json`` gives it (``release``
true), and with the same figures.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=49.233 period_ns=0.68 setup_slack_ns=0.014461 hold_slack_ns=0.008584 ...
   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   30 passed, 0 failed

The main figures of run 12 against run 7, the last signed-off layout before
the closure work, are given in the following table.

=======================================  ================  ================
Figure                                   Run 7             Run 12
=======================================  ================  ================
setup WNS, SS, func                      +15.1 ps          +14.5 ps
hold WNS, FF, func and shift             +11.4 ps          +8.6 ps
setup WNS, SS, shift                     +382 ps           +378 ps
scan ports and ``scan_en``               not timed         met at SS and FF
placed cells                             68,931            67,597
standard-cell area                       11,812 um2        11,696 um2
power on the workload                    48.7 mW           49.2 mW
static drop, VDD                         0.71%             0.95%
timed endpoints                          65,458            81,461
exceptions (endpoints)                   16 (1,176)        19 (17,147)
DRC markers beyond stock, LVS            0, clean          0, clean
=======================================  ================  ================

The excepted endpoints rose because ``scan_en``, which the shift mode times
against both clocks, reaches every SE pin, and its hold against the other
domain's clock falls under the crossing's cut hold paths (scan timing record).

3 Not checked
=============

The sign-off command's antenna, frozen, rebuilt, levels and faults checks had
nothing to judge (no antenna rules in the kit, no frozen start, no committed
view, no hardened block, no planted fault).
