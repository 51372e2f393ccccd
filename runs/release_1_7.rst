.. ============================================================================
.. release_1_7.rst : sign-off and hand-off of release 1.7
.. ============================================================================

============================================
Run 56: sign-off and hand-off of release 1.7
============================================

1 Runs
======

Release 1.7 keeps release 1.6's layout and changes the project's own
signal-integrity analysis (record "Unbounded crosstalk victims and held
noise"). The RTL, the testbench, the constraints, the flow and the sign-off
configuration are those of release 1.6, so ``runs/signoff.csv`` of release
1.6 stands for the same layout and was not renewed.

Run 56 is ``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a clean
checkout of commit f6f9f55 with an empty build folder, started at 14:50.
The flow rebuilt release 1.6's layout byte for byte (final DEF SHA-256
5ae62c5b306d87f7..., GDS d1aa09a6a40b2520...). Both grades' sign-off passed
by 15:33. ``make checks`` followed: ``make check-si`` from 15:37 to 16:02
(extraction, net query and held noise of every net about 3 minutes, eight
refining sessions 4 minutes, four timing sessions 16 minutes, judgement 2
minutes), then ``make check-glitch`` from 16:02 to 16:23 (the kit's noise tables from
an empty cache 9 minutes, the simulation 11 minutes), ``make
check-noise-data`` and ``make check-held``. The target ended at 16:23,
92 minutes after the start, inside the three hours of the release bar, and
the two crosstalk checks took 46 minutes together against their 30. ``make -j2 handoff`` and ``make
check-parent`` then ran on the same build, from 16:23 to 16:29 and to 16:31,
and both passed.

2 Verdicts
==========

Run 56 ended as follows.

.. code-block:: text

   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ntd_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  utilization            65.89 % of the L (cells, taps and macros, fillers left out), 0.36 % of it spare cells
   PASS vt/slvt: 10.76% SLVT (7679 cells), 12.16% LVT, 77.08% RVT, limit 32%
   PASS repair/area: 1123 repair buffers of 122.7 um2, 1.03% of 11944.8 um2 standard cell area, limit 5%
   PASS clock_slew/func/slow/clk_core: limit 60 ps, 17883 clock-tree pins, worst 50.4 ps
   PASS power window: every configuration holds the run's sustained window
   check-si: PASS with listed items
   si_glitch: 2473 nets, 15071 screens, 41 nets and 62 screens over the limit
   OPEN si_glitch: 1 clock nets over the limit, listed as crosstalk-glitch-clock
   OPEN si_glitch: 1 gated nets over the limit, listed as crosstalk-glitch-gated
   OPEN si_glitch: 40 scan_en nets over the limit, listed as crosstalk-glitch-scan_en
   OPEN rc_noise: 4876 data nets, listed as crosstalk-glitch-data
   OPEN rc_noise: 9809 data nets, listed as crosstalk-glitch-data-unjudged
   rc_noise: 20 nets checked against the simulator, largest difference 0.89%, 0 over 1%
   PASS trunk rule (399 nets, 5575.9 of 5576.8 um under the rule)
   signoff rc=0 92 min

The release bars passed at both grades, the lock and record checks among
them, and every check of ``make checks`` passed, the crosstalk, glitch and
data-noise checks with their listed misses. ``make handoff`` passed its four
checks (the abstract read back, the views, 294 pins equal to release 1.0's
table, and the models within 5 ps on setup and 1 ps on hold of the block at
both grades) and ``make check-parent`` routed and timed all four
orientations with no failure. The models are compared against the block
with the port shifts of the refined bound, which exceed one core period on
443 rows where a noise failure lies on a port's paths (``scan_en`` in the
shift mode: -18,720.0 ps setup at FF, in the model and in the block alike).

3 Crosstalk
===========

Factor 1 on the check's own extraction repeated sign-off within 0.5 ps in
every mode, corner and grade, and the capacitance read-back held on every
side of every scene. The following table gives the worst slack in ps with
the setup credit adjusted, at factor 1, with factors 2 and 0 alone, at the
bound with the faster neighbours' shifts, and refined by switching windows.

.. code-block:: text

   grade  mode   corner  check   factor 1  factors 2/0    bound      refined
   680    func   SS      setup   +64.57    -109.44     -4686.26   -3620.71
   680    func   SS      hold    +23.06      -3.81     -2241.56   -1751.43
   680    func   FF      hold     +7.70     -12.13     -2706.86   -2331.68
   680    shift  SS      setup  +159.89     +54.92    -22092.37  -21988.69
   680    shift  SS      hold    +23.06      -3.81    -26549.95  -23023.49
   680    shift  FF      hold     +8.06     -12.13    -28411.28  -23176.65
   625    func   SS      setup    +9.57    -164.44     -4114.43   -3390.07
   625    func   SS      hold    +23.06      -3.81     -2137.06   -1594.99
   625    func   FF      hold     +7.70     -12.13     -2169.79   -1749.80
   625    shift  SS      setup  +104.89      -0.08    -22092.37  -21988.69

Every victim of every scene has a finite shift or is a noise failure: 3,834
at SS and 3,949 at FF in the func mode at 680 ps, 4,319 and 4,201 in the
shift mode, and 3,835 and 3,825 in the func mode at 625 ps. No victim is
left unbounded or still growing, against 4,884 to 6,396 late and up to
14,333 early in release 1.6. The noise failures keep one period of their
clock, so the bound and the refined figures stay thousands of picoseconds
below zero. The refined figure is no worse than the bound in any scene or
path group. These figures equal run 55's on the same layout.

4 Noise
=======

The following table gives the nets over the limit by class on the refined
figure (``make check-glitch`` and ``make check-noise-data``), beside release
1.6's on the same layout.

.. code-block:: text

   class        nets      lumped   release 1.6 refined   release 1.7 refined
   clock        1,739     134      12                    1
   gated        1,573     105      6                     1
   reset        23        8        0                     0
   scan_en      711       60       49                    40
   mode change  3,335     0        not judged            0
   data         74,686    -        not judged            4,876 at half the supply,
                                                         9,809 not judged

Each neighbour is simulated as its own extracted network driven at its
driver (41,848 aggressor networks, the steepest node 1.026 of its driver's
ramp, within the 3% of the check's guard), and the noise that receivers pass
on along the classified chains raises 2,456 nets by at most 18.1 mV. The
worst clock and gated net is clknet_3_1_0__016876_ (240.1 mV at SS against
230.6 mV, release 1.6 278.2 mV) and the worst scan-enable net net9106
(442.0 mV at FF against 239.2 mV, release 1.6 494.7 mV). The mode-change
scene, with ``scan_en`` and the resets switching and the clocks held, has no
net over its immunity. The held noise of every net (77,153 nets, 4,930 at
half the supply or more, 824 driven by SRAM outputs held by their Liberty
estimates) agreed with ngspice within 0.89% on 20 nets.


5 Open
======

The following stay open, each listed in ``signoff/pending`` where it is a
bar of this release.

- Timing at the refined crosstalk bound at both grades (twelve rows): every
  noise failure keeps one period, so no path through one has a figure. The
  port shifts in the parent constraints exceed a core period on 443 rows.
- The noise failures themselves: 4,876 data nets at half the supply or more
  (``crosstalk-glitch-data``), and 9,809 data nets between the lowest
  characterized immunity and half the supply that are not judged, because
  the receivers of data nets have no immunity curve
  (``crosstalk-glitch-data-unjudged``). Noise passed on into data nets is
  not covered.
- The glitch check's 1 clock, 1 gated and 40 scan-enable nets over their
  immunity (three rows).
- The layout fixes at the causes: the slew-limit trial (run 53) and the noise
  stage (run 54) each missed a bar of release 1.6 and were not delivered.
- ``make check-si`` and ``make check-glitch`` together take longer than 30
  minutes at 8 threads.
