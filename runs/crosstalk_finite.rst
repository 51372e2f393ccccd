.. ============================================================================
.. crosstalk_finite.rst : unbounded crosstalk victims and held noise
.. ============================================================================

==========================================
Unbounded crosstalk victims and held noise
==========================================

1 Victims without a bound
=========================

Release 1.6's crosstalk analysis (run 52) left victims without a finite
shift in every scene, because their faster neighbours' noise share *n*
reached half the supply late or 0.40 early and no window bounded them (plan,
section 10.4.2). The following table gives the victims that run 52 wrote as
unbounded or still growing on either side, union over the scenes, with the
figures of ``scripts/si_unbounded.py`` on run 52's extraction at coupling
threshold 0 and the held noise table of ``scripts/rc_noise.py held`` (a first
table of 74 driving pins' chords, the rest held by their Liberty estimates). The
wire resistance is the sum of the net's resistors, the edges are the fastest
full-swing 10-90% edges of its neighbours at their drivers and at their
coupling nodes, and the held share is the peak noise over the supply at its
worst receiver.

======================  ==========  ==========  ==========
Figure                  10th pct.   Median      90th pct.
======================  ==========  ==========  ==========
coupling ratio          0.512       0.615       0.738
capacitance (fF)        0.14        1.53        9.75
wire resistance (ohm)   85          416         1,539
holding (kohm)          3.73        10.88       16.70
fastest edge, driver    4.57 ps     6.12 ps     9.97 ps
fastest edge, node      4.57 ps     6.12 ps     9.97 ps
held share              0.185       0.484       0.680
======================  ==========  ==========  ==========

Of the 14,461 victims, 7,909 have a held share below half the supply. Their
median capacitance is 0.62 fF, and most are driven by SDFHx1 (2,138),
FAx1 (1,863) and INVx1 (1,306). The other 6,552 reach half the supply or
more, with a median of 4.67 fF, a coupling ratio of 0.66 and a holding of
9.39 kohm, driven mostly by SDFHx1 outputs (2,420), INVx1 (765), INVx2 (655)
and BUFx2 (652), and 192 by SRAM outputs. They are long coupled wires behind
weak drivers, the class that the data slew limit and the repair's wire
length aim at (plan, section 10.6).

The following table counts, scene by scene, what each refinement frees.
A victim is freed by the held noise where its held share with the
neighbours' edges at their drivers is below 0.5, and freed only with the
edges where they couple where it is below 0.5 with those alone.

===============  =========  ===========  =================  ==============
Scene            Unbounded  Held noise   Node edges only    Noise failures
===============  =========  ===========  =================  ==============
ntd SS func       6,062      1,459        17                 4,586
ntd SS shift      14,333     7,806        47                 6,480
ntd FF func       5,291      1,058        13                 4,220
ntd FF shift      12,692     6,278        45                 6,369
ntd_1g6 SS func   6,066      1,462        17                 4,587
ntd_1g6 FF func   5,292      1,059        13                 4,220
===============  =========  ===========  =================  ==============

The neighbours' edges where they couple free almost nothing: a neighbour's
own wire slows its edge by at most a few percent at these lengths, and the
median fastest edge is the same at the driver and at the coupling node to
0.01 ps. The held noise frees the victims whose networks hold their
neighbours' charge, and leaves as noise failures those whose coupling is
more than half their capacitance behind a driver that cannot hold it within
the neighbours' edges. No switching window frees a noise failure, since a
data net is held for most of its period.

The analysis therefore takes the held noise (plan, sections 10.4.2 and
10.5.7) and keeps the neighbours' edges at their drivers, which is the
steeper and so the bounding figure. ``scripts/rc_noise.py`` keeps the
function that computes an edge at each node of a net for later use.

2 The analysis on release 1.6's layout
======================================

Run 55 ran ``make si-refine``, ``make si-timing`` and ``make si-judge`` with
this release's scripts on the build of run 51, whose layout is release 1.6's
(run 52 rebuilt it exactly), beside other work. The held noise table was made
with the chords of 220 of the 222 driving pins. In every scene every victim
takes a finite shift or is a noise failure, as the following table gives (late
and early sides, counts of victims with a faster neighbour that can switch with
them).

===============  ==========  ==========  =========  ==============  =================
Scene            Edge rows   Held rows   Held       Noise failures  Without a figure
                 late        late        noise      late / early    (release 1.6)
                                         late
===============  ==========  ==========  =========  ==============  =================
ntd SS func      14,617      867         51,607     3,725 / 433     0 (5,607 / 841)
ntd SS shift     12,927      979         53,569     4,123 / 1,162   0 (6,396 / 14,333)
ntd FF func      17,900      1,280       46,389     3,570 / 1,265   0 (4,884 / 761)
ntd FF shift     16,613      1,260       48,087     3,960 / 1,212   0 (5,539 / 12,692)
ntd_1g6 SS func  14,671      783         51,640     3,726 / 433     0 (5,611 / 841)
ntd_1g6 FF func  17,906      1,274       46,392     3,570 / 873     0 (4,885 / 761)
===============  ==========  ==========  =========  ==============  =================

The held-noise row gives the smaller shift for about two thirds of the
victims. The noise failures still take one period, so the timing figures
stay far below zero, as the following table gives in ps. Refined is no worse
than the bound in any scene, which release 1.6 broke at FF hold.

=========  =====  ======  =========  ============  ==========  ==========
Grade      Mode   Corner  Factor 1   Factors 2, 0  Bound       Refined
=========  =====  ======  =========  ============  ==========  ==========
ntd        func   SS      +64.57     -109.44       -4,686.26   -3,620.71
ntd        func   SS, h   +23.06     -3.81         -2,241.56   -1,751.43
ntd        func   FF, h   +7.70      -12.13        -2,706.86   -2,331.68
ntd        shift  SS      +159.89    +54.92        -22,092.37  -21,988.69
ntd_1g6    func   SS      +9.57      -164.44       -4,114.43   -3,390.07
ntd_1g6    func   FF, h   +7.70      -12.13        -2,169.79   -1,749.80
=========  =====  ======  =========  ============  ==========  ==========

Rows marked h are hold, the others setup. The data nets of the noise check
on the same held table are 74,686, of which 4,876 reach half the supply or
more and 9,809 lie between the lowest immunity of a characterized receiver
(0.282 of the supply) and half. The port shifts for the parent constraints
stay finite only where no noise failure lies on a port's paths: 443 rows
exceed one core period, the largest 21,357 ps at ``scan_en`` in the shift
mode.

3 Extracted victims against the model
=====================================

The shift model was checked against circuit simulation with ``make
si-pair-sim`` on release 1.6's layout (run 52's extraction and tables, 3
jobs, 12 min 6 s). The 20 victims with the largest late shifts of release 1.6's layout at SS and
at FF were simulated as extracted. Victims written as one period (5,566
unbounded and 222 unsettled at SS, 3,039 and 4,798 at FF) have no figure to
check and were left out. Each victim keeps its RC network from the extraction
with every coupling capacitor, its driver's kit netlist driven at its input
with the largest late slew (a register from its clock, after a first clock
edge), and its receivers' kit netlists with each output loaded by an INVx1.
The three receivers farthest from the driver by wire resistance are simulated
as transistors and the others load the net with their smallest Liberty
capacitance. Each faster neighbour of the model is an ideal ramp of its
fastest edge at its coupling capacitors, and all ramps share one midpoint.
That midpoint was swept in steps of half a time constant from one time
constant before the victim starts to four after its last crossing (one for
the early side), then in steps of a sixth around the largest shift. For a
held row the sweep stays inside the neighbours' windows as the model reads
them from the timing, later cycles included, so that it does not rest on the
figure under test. The held noise *p* of each victim was simulated as in
section 10.5.3 with the larger of its driver's two chords, its receivers as
their smallest Liberty capacitance and the faster neighbours' peaks summed at
each receiver. The following table gives the largest shift in ps over the
neighbours held, over both victim edges and every receiver's input and
output, beside the model's figure in the analysis, and the late and early
figures of the row of *p*.

======  ==========  =====  ========  =====================  ========  ==========  =========  ==============  =====  =============  ==========
Corner  Victim      *n*    Late row  Slew timer / sim (ps)  Late sim  Late model  Early sim  Early model     *p*    Row of *p*     Noise runs
======  ==========  =====  ========  =====================  ========  ==========  =========  ==============  =====  =============  ==========
SS      \_014583\_  0.530  held      59.2 / 29.4            10.5      975.3       11.5       326.2           0.254  19.2 / 18.8    0
SS      \_020469\_  0.499  edge      229.3 / 146.8          93.4      688.0       0.0        433.8           0.459  260.1 / 131.4  0
SS      \_014722\_  0.595  held      46.8 / 21.8            4.7       664.2       7.6        81.0            0.198  11.6 / 11.6    0
SS      \_014653\_  0.532  held      48.0 / 22.8            4.9       663.8       7.5        80.7            0.190  11.4 / 11.4    0
SS      \_014706\_  0.523  held      57.4 / 28.1            5.3       663.4       6.6        86.3            0.162  11.6 / 11.6    0
SS      \_014670\_  0.538  held      46.9 / 22.1            4.5       661.4       6.9        115.5           0.184  10.8 / 10.8    0
SS      \_014668\_  0.625  held      48.1 / 22.3            5.0       661.2       8.4        138.2           0.216  13.0 / 13.0    0
SS      \_014644\_  0.530  held      38.7 / 16.8            1.5       661.0       2.1        76.5            0.064  3.1 / 3.1      0
SS      net3834     0.499  edge      207.4 / 126.9          105.6     647.4       0.1        413.5           0.477  292.1 / 123.8  0
SS      net6937     0.500  edge      157.3 / 104.7          49.2      634.3       0.1        362.5           0.359  90.6 / 70.6    0
SS      \_032376\_  0.516  held      30.1 / 18.2            0.5       632.4       0.4        64.5            0.011  0.4 / 0.4      0
SS      \_054512\_  0.499  edge      221.1 / 139.8          115.7     614.4       64.1       680.0 (period)  0.486  359.3 / 134.3  0
SS      \_062546\_  0.539  held      70.0 / 46.3            5.3       595.9       0.0        161.8           0.117  10.2 / 10.2    0
SS      \_047921\_  0.530  held      63.8 / 39.4            2.6       582.6       0.0        201.2           0.041  3.3 / 3.3      0
SS      \_042495\_  0.500  edge      138.5 / 87.2           59.4      573.0       45.3       348.6           0.442  135.4 / 76.5   0
SS      \_019963\_  0.551  held      84.9 / 51.1            0.9       567.1       1.2        359.6           0.015  1.6 / 1.6      0
SS      \_042687\_  0.500  edge      143.6 / 91.9           66.5      551.5       46.4       360.7           0.475  195.9 / 85.3   1
SS      \_005191\_  0.498  edge      216.0 / 127.1          67.2      548.0       49.2       356.3           0.359  124.4 / 96.9   0
SS      \_065263\_  0.582  held      63.2 / 40.3            2.3       544.1       0.0        432.8           0.070  5.5 / 5.5      0
SS      net4606     0.499  edge      172.9 / 118.5          30.5      542.6       25.4       447.0           0.252  55.2 / 54.5    0
FF      \_014653\_  0.527  held      22.5 / 11.2            2.2       644.2       3.1        41.0            0.181  5.1 / 5.1      0
FF      \_014722\_  0.587  held      22.0 / 10.8            2.1       644.0       3.2        41.1            0.187  5.1 / 5.1      0
FF      \_014670\_  0.531  held      22.0 / 10.9            2.0       643.0       2.8        62.7            0.174  4.8 / 4.8      0
FF      \_014668\_  0.590  held      22.6 / 11.0            2.2       642.5       3.4        59.9            0.198  5.6 / 5.6      0
FF      \_014644\_  0.524  held      18.1 / 8.5             0.7       642.3       0.8        39.0            0.060  1.4 / 1.4      0
FF      \_019293\_  0.530  held      41.7 / 28.5            0.8       460.3       0.0        67.3            0.028  1.4 / 1.4      0
FF      \_043751\_  0.507  held      20.4 / 12.7            0.5       455.3       0.5        123.0           0.037  0.9 / 0.9      0
FF      \_057738\_  0.569  held      36.7 / 23.6            1.2       362.4       0.0        106.5           0.048  2.2 / 2.2      0
FF      \_021649\_  0.597  held      46.8 / 34.8            0.7       338.1       0.0        95.5            0.013  0.8 / 0.8      0
FF      \_014583\_  0.517  held      27.4 / 14.1            3.5       321.6       4.9        173.5           0.238  8.1 / 8.1      0
FF      \_014836\_  0.504  held      31.5 / 16.7            2.3       321.1       2.4        75.7            0.100  3.9 / 3.9      0
FF      \_014817\_  0.527  held      33.1 / 16.7            4.7       298.2       5.1        73.9            0.192  8.0 / 8.0      0
FF      net4887     0.555  held      17.7 / 14.7            1.3       288.9       1.4        95.5            0.056  1.2 / 1.2      0
FF      net8168     0.500  edge      68.0 / 43.2            32.9      271.1       0.0        259.1           0.496  149.6 / 42.2   0
FF      \_037156\_  0.593  held      41.3 / 28.0            0.3       263.1       0.0        54.3            0.012  0.6 / 0.6      0
FF      net8134     0.499  edge      81.4 / 50.1            44.5      252.4       19.2       645.9           0.486  132.2 / 49.4   0
FF      \_058086\_  0.517  held      42.1 / 31.4            0.6       251.4       0.0        63.4            0.017  0.9 / 0.9      0
FF      net3379     0.497  edge      110.4 / 61.6           17.8      250.1       12.0       680.0 (period)  0.296  45.0 / 40.8    0
FF      net8279     0.497  edge      104.3 / 65.6           42.0      245.3       21.8       680.0 (period)  0.431  94.2 / 56.2    0
FF      \_051987\_  0.539  held      42.1 / 27.9            0.9       226.9       0.0        94.2            0.037  2.0 / 2.0      0
======  ==========  =====  ========  =====================  ========  ==========  =========  ==============  =====  =============  ==========

The model stays above every simulated shift, by at least 203.3 ps late and
37.9 ps early. The largest simulated fraction of the model's figure is 0.19
late (``_054512_`` at SS, 115.7 against 614.4 ps) and 0.14 early
(``_005191_`` at SS, 49.3 against 356.3 ps). The 28 victims on a held late
row simulate to no more than 11.5 ps against figures of 226.9 to 975.3 ps.
For 13 victims the windows let no faster neighbour start before the victim's
earliest arrival, so their early sweep has one run, and its shift is within
0.12 ps of zero. The simulated victims switch at 0.42 to 0.83 of the timer's
slew, which is taken at the bound. In one run of ``_042687_`` at SS a
neighbour that switched after the victim had settled carried a register's D
input across half the supply, and that run's shift of 74.6 ps also lies
below the model's 551.5 ps.

The held noise *p* of these victims is 0.011 to 0.496, below 0.5 for all 40,
and the late figure of its row is 1.7 to 1,470 times smaller than the
model's. The row stays above the simulation except on ``net4887`` at FF and
``_032376_`` at SS, whose shifts are about 1 ps, where it falls short by
0.12 ps at most. The looser tolerance of these runs moved one victim's
crossings by as much.

``make si-pair-sim`` runs both checks and the stage of shares 0.1 to 0.4 in
12.1 minutes at 3 parallel simulator runs on release 1.6's layout. It fails
where a simulated shift is above the model, where a sweep runs nothing or a
run does not converge at the default tolerance, and where a victim's faster
neighbours differ from the model's count. With ``SI_PAIR_TEST=1`` the model
without its ramp term falls below the simulation in all 16 cases of shares
0.1 to 0.4 and on the early side of every share of 0.4 and 0.5, and with
``SI_PAIR_CUT=_014583_=5`` that victim's late figure falls below its
simulated 9.2 and 10.5 ps.

4 Layout trials
===============

Two layouts were built at the causes and judged before any was delivered.

Run 53 rebuilt the layout from synthesis with a data slew limit of 150 ps
and a repair wire length of 50 um, the two values changed in a copy of the
checkout (``constraints/ntd_common.tcl`` and ``flow/settings.tcl``), the flow
at 4 threads. Placement held 74,538 cells in 65.78% of the L (release 1.6:
67,412 and 64.46%), and the final layout filled 67.40% of it by the
floorplan check, over its 66%, with 14 overflowed gcell edges after repair
against 4 and +2.0 ps of setup at SS in the flow's final report. Its held
noise (same chord table) puts 5,966 data nets at half the supply or more and
12,102 between 0.282 and half, against 4,876 and 9,809 on release 1.6's
layout. A tighter slew limit adds repeaters but leaves the long coupled wires
behind weak drivers, and the denser layout couples more, so it does not
address the noise failures. It was not delivered.

Run 54 added a noise stage between route and ECO on a working copy of the
flow, by query on release 1.6's routed database: every ``scan_en`` driver
below x4 raised to BUFx4 and kept from repair, double spacing on M4 to M7
for clock and gated nets at a coupling share of 0.33 and ``scan_en`` nets at
0.40 (547 nets), and the layout routed again. Incremental routing of the
chosen nets did not converge (37,268 violations after three rounds), so the
stage routed every signal net again. The noise check on its result gave 1
clock, 1 gated, 21 scan-enable and 2 reset nets over their immunity (the
reset nets were not over before, and were outside the query), at 65.90% of
the L, setup +64.5 ps at SS, hold +6.6 ps at FF, 38.598 mW and clock slew
50.7 ps. Since the reset class failed, the layout was not delivered and the
stage is not part of this release's flow.

5 Bad inputs
============

Each new check was seen to fail once on a bad input, as the following list
gives, on release 1.6's layout.

- A data net over its limit with no pending row: ``make check-noise-data``
  with ``signoff/pending`` as it was before this release failed with "FAIL
  rc_noise: 6582 data nets, 0 listed as crosstalk-glitch-data" (first chord
  table).
- A neighbour's edge at a coupling node faster than at its driver:
  ``make check-glitch SI_GLITCH_FAST_EDGE=net11617`` failed with "aggressor
  net8094 rises 2.000 times as steeply at v(a0_ff) as its driver edge
  allows".
- A victim given a finite shift whose held noise was not solved:
  ``scripts/check_si.py`` on run 55's tables with the row of ``_000004_``
  taken out of the held table (a victim at *n* = 0.549 with the held-noise
  row) failed in all eight scenes, for example "ntd func SS: victim
  _000004_ with 17 faster neighbours needs 680.00 ps late and 301.10 ps
  early past factor 1, and carries 61.83 and 31.46 ps".
- A chain judged without the noise that its first receiver passes on:
  ``make check-glitch SI_GLITCH_DROP_TRANSFER=BUFx2_ASAP7_75t_R/A`` failed
  with "max_length7867/A ... drives net7859, but has no transfer table".
- A refined figure worse than the bound: ``make si-judge`` on run 52's
  tables failed with "ntd func FF hold: refined worse than the bound,
  adjusted -7528.93 ps against -6133.32 ps" and 41 more lines.
- A window file from a pass that credits its own shifts: the noise check
  reads no windows (every neighbour switches), and the refined crosstalk
  pass is held to the bound's shifts of the same pass. A shift-mode window
  cut below its paths (``SI_WIDE_CUT=_000067_:100``) failed the session
  with 6 paths outside their window.
- The held noise's solution against ngspice: ``make check-held
  HELD_SCALE=0.97`` failed with 233 peaks over 1%.
- The shift model: ``make si-pair-sim SI_PAIR_TEST=1`` (no ramp term) and
  ``SI_PAIR_CUT=_014583_=5`` both failed.

Of release 1.6's bad inputs, ``SI_GLITCH_SCALE``, ``SI_GLITCH_STALL``,
``SI_GLITCH_DROP_IMMUNITY``, ``SI_CUT_WINDOW`` and ``SI_PAIR_TEST`` were run
again and failed. The trunk rule on release 1.5's layout, the old Liberty
reader and a scene without endpoints were not run again, since their checks
did not change.
