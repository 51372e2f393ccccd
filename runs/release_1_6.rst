.. ============================================================================
.. release_1_6.rst : sign-off and hand-off of release 1.6
.. ============================================================================

==================================================
Run 52: sign-off and hand-off of release 1.6
==================================================

1 Runs
======

Release 1.6 delivers the layout of run 51 (record "Runs 41 to 51: a layout
built for crosstalk"), rebuilt from synthesis with the flow's data slew and
wire-length limits, the trunk rule drawn at double spacing, the ``scan_en``
tree by sink clusters and the hold margins by group. The RTL, the testbench
and the sign-off configuration are those of release 1.5.

Run 51 ran the flow at 8 threads on commit c08436b, then both grades'
sign-off with ``--record`` on the checks that give the main figures (bench,
size, design, placement, routing, slack, power, constrained, exceptions,
sdc, electrical, clocks and goals). All of them passed, and the renewed
``runs/signoff.csv`` went into commit e5d13fc with the pending rows of the
layout's crosstalk and glitch misses.

Run 52 is ``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a clean
checkout of commit e5d13fc with an empty build folder. RUN52_TIMES

2 Verdicts
==========

Run 52 ended as follows.

.. code-block:: text

VERDICT_LINES

3 Layout against release 1.5
============================

The following table gives the figures of the delivered layout beside
release 1.5's (run 30's layout), from the sign-off runs and the project's
checks.

.. code-block:: text

   figure                                   release 1.5        release 1.6
   function cells (flow's count)            69,065             71,360
   standard-cell area (sign-off)            11,882.7 um2       12,066.5 um2
   utilization of the L (check-floorplan)   65.35%             65.89%
   hold buffers                             843                2,531
   SLVT share                               11.16%             10.76%
   repair buffers, share of area            0.87%              1.03%
   wire length (sign-off)                   538,933 um         536,416 um
   setup at SS, 680 ps / 625 ps             +63.5 / +8.5 ps    +64.6 / +9.6 ps
   hold at SS / FF                          +24.2 / +5.7 ps    +23.1 / +7.7 ps
   scan shift setup at SS, 680 ps           +371 ps            +160 ps
   clock-tree slew at SS (check)            45.8 ps            50.4 ps
   port-register skew at SS (sign-off)      9.3 ps             12.9 ps
   clk_core insertion at SS (flow)          271.9 ps           284.1 ps
   trunk wiring under its rule              0 of 5,532 um      5,575.9 of 5,576.8 um
   gcell edges over, after repair           27                 4
   standard-cell power, window, 1.47 GHz    38.246 mW          38.610 mW (+0.95%)
   standard-cell power, window, 1.6 GHz     41.512 mW          41.908 mW (+0.95%)
   static drop at 1.47 GHz, VDD / VSS       0.99% / 1.07%      0.99% / 1.07%
   static drop at 1.6 GHz, VDD / VSS        1.08% / 1.16%      1.08% / 1.16%

The data slew limit of 300 ps is judged by sign-off's electrical check, which
read it from the SDC: run 49, whose ``scan_en`` leaves were kept from repair,
failed it with "230 pins over; worst u_addr.u_e3_gate.u_icg/SE 0.3235 ns (at
most 0.25)" at the 250 ps of that run, and run 51 passed it with 13 of 13
items. Sign-off's routing check notes that it holds nets with a non-default
rule to the LEF's spacing, not to the rule's, so the trunk rule is measured by
``make check-trunk-rule`` alone.

4 Crosstalk
===========

CROSSTALK

5 Glitch check
==============

The following table gives the nets over the limit by class on the delivered
layout, on the lumped bound and on the refined figure (``make
check-glitch``), beside release 1.5's layout.

.. code-block:: text

   class     release 1.5 nets   lumped   refined    release 1.6 nets   lumped   refined
   clock     1,739              173      12         1,739              134      12
   gated     1,615              140      8          1,573              105      6
   reset     13                 1        0          23                 8        0
   scan_en   948                70       73         711                60       49

The worst nets on the refined figure are clknet_3_1_0__016876_ (278.2 mV
simulated at SS against an immunity of 230.6 mV at its 10.9 ps width, held
low in func, lumped 340.4 mV) and net9106 of the ``scan_en`` tree (494.7 mV
at FF against 239.2 mV at an ICGx1 SE pin, lumped 516.1 mV). The tree's
leaves took RVT BUFx3 drivers, which repair sized down to BUFx2 under the
300 ps slew limit, and 49 of its 711 nets are over the limit. The reset nets
all pass on the refined figure. Release 1.5's figures are those of the
refined check on its layout, in the check's development runs.

6 Open
======

The following stay open, each listed in ``signoff/pending`` where it is a
bar of this release.

- The refined crosstalk bound has no finite figure in any scene, and the
  block is not signed off at the bound (twelve rows). Windows are not read
  in the shift mode, the refined shifts of the last pass are taken as final
  only where they stopped growing, and the faster-neighbour model was
  simulated for one driver, wire and neighbour only.
- The glitch check's 12 clock, 6 gated and 49 scan-enable nets (three rows).
  The holding driver is a chord resistor, and a neighbour's edge steeper than
  a single-pole edge is not covered.
- The data slew limit of 300 ps is far above the 115 ps that the bound asks
  for, because the floorplan cannot hold the cells of a tighter limit.
- ``make check-si`` and ``make check-glitch`` together take longer than
  30 minutes at 8 threads (section 2).
- The 4 gcell edges over capacity after repair were not classified.
