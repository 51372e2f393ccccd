.. ============================================================================
.. closure_signoff.rst : run 11, whole sign-off of the closure layout
.. ============================================================================

======================================
Run 11: sign-off of the closure layout
======================================

1 Layout
========

Run 11 is the first layout with every closure change of the flow joined: the
outline fixed in the settings, soft blockages at the codebook channel mouths,
the clock trees of plan section 9, the hold margins of the hold-margin record,
the ECO stage on the routed database, and the shift mode's timing of the scan
ports and ``scan_en``. The flow ran at 8 threads on commit 950aa0c, and the
whole sign-off ran on it with ``--record`` at ``-j 8`` (24 minutes). Commit
78860d5 changes only the sign-off configuration, so it builds the same layout.

Three faults of the joined flow were found on the flow's own reports before the
sign-off run, and fixed in the commits named.

- The trunk rule also took the output net of each clock gate, and the ICGx1 of
  the weight SRAM's pin-data registers then gave its branch's head buffer a
  slew of 54.8 ps at SS. The rule now leaves a gate's output on the default
  rule (commit 049214e, 45.3 ps on the same pin).
- The port buffers skipped ``scan_en``, which the func constraints hold at 0,
  so the shift mode found it unbuffered and two SE pins on the port's own net
  missed hold. The placement stage frees it for that step (commit 950aa0c).
- The ECO stage read the shift mode's new scan-port budgets, and mended the
  first links of the chains, which missed hold by 23.3 ps at SS and FF, with
  153 cells.

2 Result
========

The run passed every check but ``crossings``, whose report gave the following
lines.

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 221 s
           fail unlisted/shift: 210 crossings with no [[crossing]] entry:
           fill_tdata[9] (asynchronous) to u_fill_cdc.in_data_q[9] (clk_fill), ...

With ``scan_en`` no longer constant in the shift mode, the check searches that
mode too, and takes the request, return and fill inputs, which that mode bounds
by one core period without a clock, as asynchronous. The tester holds them
still while the chains shift, so commit 78860d5 lists them with the scheme
``static`` for the shift mode alone. ``signoff run --only crossings`` then
passed, 8 of 8 items, on the same layout.

The main figures against the signed-off layout of run 7 are given in the
following table. Slack, power and drop come from the sign-off command, and the
rest from the flow's reports and the project's checks on the same layout.

=======================================  ================  ================
Figure                                   Run 7             Run 11
=======================================  ================  ================
setup WNS, SS, func                      +15.1 ps          +14.5 ps
hold WNS, FF, func and shift             +11.4 ps          +8.6 ps
setup WNS, SS, shift                     +382 ps           +378 ps
scan ports, hold                         not checked       met at SS and FF
``scan_en`` to SE and gate enables       not timed         met at SS and FF
port-register skew, SS, clk_core         8.3 ps            7.6 ps
clock skew (sign-off)                    25.1 ps           22.7 ps
clock-tree slew, SS (own check)          54.5 ps           49.4 ps
clk_core insertion, SS                   383 ps            391 ps
hold buffers                             2,719             1,162
standard-cell area                       11,812 um2        11,696 um2
L utilization, final layout              65.1%             64.8%
SLVT share                               17.2%             18.8%
power on the workload                    48.7 mW           49.2 mW
static drop, VDD                         0.71%             0.95%
GR edges over derated capacity           2 (codebook row)  3 (weight SRAM
                                                           pins)
router violations, DRC, LVS              0, 0, clean       0, 0, clean
=======================================  ================  ================

The worst hold path at FF is inside lane 3 (``total_neuron_q[0]`` to
``round_neuron_q[0]``), in both modes. The static drop rose from 0.71% to 0.95%
of the supply, and its cause was not analysed. It is an estimate, since the
SRAMs have typical views only. Every project check passed on
this layout (``make checks``, 30 of 30 four-state runs, eight chains flushed).

3 Not checked
=============

No clean checkout was built for this run: run 12 is ``make signoff`` from a
clean checkout. The global-route edges over the derated capacity keep free
tracks and detailed routing ends with no violation, so they were not pursued.
