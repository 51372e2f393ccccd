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
checkout of commit e5d13fc with an empty build folder. The flow returned its
stages from the tools' caches within minutes and rebuilt run 51's layout
byte for byte (DEF SHA-256 5ae62c5b306d87f7...). Each grade's sign-off took
about 16 minutes. ``make checks`` then ran from about 09:09, with
``make check-si`` taking 27 minutes and ``make check-glitch`` 21 minutes, 11
of them for the kit's noise tables with an empty cache. ``make -j2 handoff``
(7 min 33 s) and ``make check-parent`` (2 min 25 s) ran on the same build
beside the glitch check, and both passed. ``make check-si`` and ``make
check-glitch`` together took 48 minutes at 8 threads, against the 30 of
their target.

2 Verdicts
==========

Run 52 ended as follows.

.. code-block:: text

   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ntd_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  utilization            65.89 % of the L (cells, taps and macros, fillers left out), 0.36 % of it spare cells
   PASS vt/slvt: 10.76% SLVT (7679 cells), 12.16% LVT, 77.08% RVT, limit 32%
   PASS repair/area: 1123 repair buffers of 122.7 um2, 1.03% of 11944.8 um2 standard cell area, limit 5%
   PASS clock_slew/func/slow/clk_core: limit 60 ps, 17883 clock-tree pins, worst 50.4 ps
   PASS power window: every configuration holds the run's sustained window
   check-si: PASS with listed items
   si_glitch: 2473 nets, 9997 screens, 61 nets and 112 screens over the limit
   OPEN si_glitch: 12 clock nets over the limit, listed as crosstalk-glitch-clock
   OPEN si_glitch: 6 gated nets over the limit, listed as crosstalk-glitch-gated
   OPEN si_glitch: 49 scan_en nets over the limit, listed as crosstalk-glitch-scan_en
   PASS trunk rule: 5575.9 of 5576.8 um under the rule (100.0%)

The release bars passed at both grades, the lock and record checks among
them, and every check of ``make checks`` passed, the crosstalk and glitch
checks with their listed misses. ``make handoff`` passed its four checks
(models within their bounds at both grades against the block at the refined
bound, 294 of 294 pins equal to release 1.0's table) and ``make
check-parent`` routed and timed all four orientations with no failure.

The pending rows of the release commit quote run 49's count of unbounded
victims (5,300 to 6,000 a scene). The release layout has 4,884 to 5,611, and
the commit after the release corrects that text of the rows. It changes no
key and no count that a check reads.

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

``make check-si`` ran in run 52 from 09:16 to 09:43 (27 minutes, eight
refining sessions of one thread, then four timing sessions of two threads),
against its target of 15 minutes. Its extraction with every coupling
capacitor kept (``coupled.spef``) had been written at 08:38 on the same build
and final DEF by a ``make check-parent`` that was stopped, and the check took
it as up to date. Its body equals a fresh extraction of the same layout,
compared line for line outside the date. Factor 1 on the check's own
extraction repeated sign-off within 0.5 ps in every mode, corner and grade,
and the capacitance read-back held on every side of every scene.

The following table gives the worst slack in ps with the setup credit
adjusted, at factor 1, with factors 2 and 0 alone (release 1.5's bound), with
the faster neighbours' shifts (the bound), and refined by switching windows.

.. code-block:: text

   grade  mode   corner  check   factor 1  factors 2/0    bound      refined
   680    func   SS      setup   +64.57    -109.44     -5795.47   -4982.41
   680    func   SS      hold    +23.06      -3.81     -3207.63   -2858.64
   680    func   FF      hold     +7.70     -12.13     -6133.32   -7528.93
   680    shift  SS      setup  +159.89     +54.92    -32509.61  -32422.51
   680    shift  SS      hold    +23.06      -3.81    -42499.77  -42485.06
   680    shift  FF      hold     +8.06     -12.13    -42603.62  -42595.22
   625    func   SS      setup    +9.57    -164.44     -5354.66   -4810.05
   625    func   FF      hold     +7.70     -12.13     -3891.79   -8248.01
   625    shift  SS      setup  +104.89      -0.08    -32509.61  -32422.51

The figures of the bound and the refined bound are not delays. In every func
scene 70,800 to 70,820 victims at SS (69,150 at FF) have a faster neighbour
that can switch with them, and 5,607 to 5,611 of them at SS (4,884 at FF)
have no finite shift, because their neighbours' noise share reaches half the
supply. Each such victim takes one clock period, so that every path through
it fails, and the refined figure counts those periods. In the shift mode no
windows are read, so every such victim there is unbounded. Windows freed
several hundred to about 2,400 ps at the worst endpoints (hold at
``g_lane[3].u_lane.u_interp.weight_q[6]`` from -3,058.4 to -638.5 ps at SS),
but none to a finite bound. At FF the refined hold is worse than the bound,
since the refined pass re-reads shifts that grew. With factors 2 and 0 alone
the new layout gains 56 ps of setup at both grades and 36 and 16 ps of hold
at SS and FF against release 1.5 (-165.4, -220.4, -39.5 and -27.9 ps).

The parent constraints carry each port's shift at the refined bound. The
largest reach tens of nanoseconds at ``scan_en`` in the shift mode, where
unbounded victims sit on every path, and say that the block gives no
crosstalk bound there.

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
