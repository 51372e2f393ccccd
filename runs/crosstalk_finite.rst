.. ============================================================================
.. crosstalk_finite.rst : unbounded crosstalk victims and held noise
.. ============================================================================

=========================================
Unbounded crosstalk victims and held noise
=========================================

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
ntd SS func      6,062      1,459        17                 4,586
ntd SS shift     14,333     7,806        47                 6,480
ntd FF func      5,291      1,058        13                 4,220
ntd FF shift     12,692     6,278        45                 6,369
ntd_1g6 SS func  6,066      1,462        17                 4,587
ntd_1g6 FF func  5,292      1,059        13                 4,220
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
