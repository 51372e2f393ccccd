.. ============================================================================
.. shift_windows.rst : wide switching windows in the shift mode
.. ============================================================================

==================================
Wide switching windows, shift mode
==================================

1 Method
========

Release 1.6 read no switching windows in the shift mode, so every victim
there whose faster neighbours reach a noise share of 0.5 had no late bound,
and every one over 0.40 no early bound (plan, section 10.4.2). The shift
mode now takes one wide window a net from the worst arrivals alone (plan,
section 10.4.3). The func mode keeps the path search.

The refining session of grade ``ntd``, SS, shift mode was run on release
1.6's layout (run 52) with its extraction at coupling threshold 0, its
doubled copy and its sign-off runs, before and after the change, one thread
each. The "before" session ran the scripts of the release 1.6 commit with the
same environment as the make rule. The "after" session ran the make rule for
``ntd/SS_refine/shift/shifts_rf.tsv``. The FF session of the same grade ran
once after the change, before the first pass read the clocks after the full
search. That order marked 52 fewer nets behind the unclocked ports on the
first pass at SS and left the refined counts at SS unchanged (6,340 and
2,015 in both orders).

2 Results
=========

The refined shifts of each session are counted in the following table. A
finite shift of a period or more is no better than none, so it is counted
with the unbounded ones. Before the change the counts equal run 52's.

=======  =======  ===================  ===================  ======  ========  ==========
Corner   Session  Late, none or one    Early, none or one   Passes  Arcs      Time
                  period or more       period or more
=======  =======  ===================  ===================  ======  ========  ==========
SS       before   6,396                14,333               2       432,244   2 min 28 s
SS       after    6,340                2,015 + 4,475        6       731,994   5 min 16 s
FF       run 52   5,539                12,692               2       428,692   not timed
FF       after    5,483                1,861 + 4,051        6       695,252   5 min 26 s
=======  =======  ===================  ===================  ======  ========  ==========

At SS, 7,843 victims gain a finite early shift under one period (median
0 ps, since no faster neighbour starts before them, 90th percentile
3,086 ps), because a neighbour's window start bounds the advance at any
share. Only 56 gain a late one (median 34 ps, largest 309 ps), for the
following reason. On the first pass, with windows from the bound without
shifts, 5,361 of the 6,396 victims that reach a share of 0.5 take a held
bound, and 1,035 have none. Of these, 899 have a neighbour behind the
request, fill or reset ports, which carry no input delay in the shift mode,
77 a neighbour of the other clock and 59 no clock of their own. Each of the
1,035 is timed one period (5,000 ps) late, which moves the windows
of every net behind it by a period. The median window grows from 307 ps on the first
pass to 10,414 ps on the last, and 4,389 victims still grow on the sixth
pass, so they take one period as well. The early shifts of a period or more
come from windows moved back by whole periods in the same way.

The roots are not the main cause. In a trial whose shift constraints gave
the request and fill ports the scan ports' budget and held both resets
inactive (not kept), the first pass left 93 victims without a late bound,
yet the second pass left 5,535 and the refined shifts 6,260. The held shifts
feed each other instead. A victim's held shift moves the end of its own
window, which holds its faster neighbours longer, and so on. Of the 4,389
victims that still grow on the sixth pass, 4,160 have a neighbour that
still grows as well, each of the two being a faster neighbour of the
other. The window end takes the net's own shift, at its loads, as if its
held tail were a fast edge.

The refined shifts are read from the table at the start of the sixth pass.
Of the victims that still grew on it, 15 take a late and 419 an early held
shift under one period there, which rests on windows that had not settled.

The session takes longer mainly because the held shifts grow until the
sixth pass, so it runs six passes instead of two. In a trial without
parasitics a wide table took 8.8 s against 4.0 s for one without windows,
and the check below takes about 35 s. The path search that the func mode
uses took 246.7 s for 3,891 nets of the shift mode in the same trial, that
is about 82 min for a table of all 77,684 nets, against 0.3 s for the worst
arrivals of the same nets.

3 Checks
========

Each session compares the wide windows of 268 nets (every 388th net and
every tenth net behind ``scan_en``) with every path that the search finds
there. The SS session found its 18,603 paths inside their windows. With
``SI_WIDE_CUT=_000067_:100`` the latest end of one net's window was cut by
100 ps, and the session failed on six of its paths, the first at 5,716.7 ps
against a window ending at 5,685.8 ps.

``make si-judge`` was run on release 1.6's check folders with the SS shift
folder replaced by the new one. It passes with the listed items of run 52.
With ``SI_CUT_WINDOW='scan_in[3]:500'`` it fails with "ntd shift SS:
scan_in[3] switches over 229.3 to 2344.8 ps of clk_core, outside its filed
window", the port being quiet or without a window in every other scene.

The func session was run once with the new scripts. Its net table, shifts,
windows and refined summary are equal to run 52's byte for byte.

Not run: the FF shift session before the change (run 52's figures stand
for it), the 1.6 GHz grade, and the timing sessions on the new refined
copies.
