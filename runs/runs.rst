.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

==============
Layout runs
==============

Each row is one run of the flow on the full design, with the stage it reached.
Slack is setup at the SS corner with the func constraints, ideal clocks before
the clock tree. Area is the standard-cell area without taps and macros.

=====  ==========  =====  =========  ========  ========  ========  =========  =====  ==========  ==================
Run    Commit      LANES  Stage      WNS (ps)  TNS (ps)  Hold      Overflow   DRC    Area (um2)  Record
=====  ==========  =====  =========  ========  ========  ========  =========  =====  ==========  ==================
1      05f46e8     4      placement  +3.9      0         not run   not run    --     9,378       sizing.rst
2      see record  5      placement  +9.2      0         not run   not run    --     11,218      sizing.rst
3      4264ad9     5      sign-off   +10.3     0         -0.9 ps   0          0      not kept    route_hold.rst
4      c1b8924     5      sign-off   +10.4     0         +5.1 ps   0          0      12,211      route_hold.rst
5      c1b8924     5      sign-off   +10.4     0         +5.1 ps   0          0      12,211      signoff_run.rst
6      b87d08c     5      sign-off   +15.1     0         +11.4 ps  0          0      11,812      scan_hold.rst
7      3445458     5      sign-off   +15.1     0         +11.4 ps  0          0      11,812      clean_signoff.rst
8      e3a97c7     5      routing    +8.6      0         +10.6 ps  0          0      11,801      placement.rst
9      5576321     5      final      +13.5     0         +9.3 ps   0          0      11,693      clock_tree.rst
10     ddcb9ae     5      final      +15.0     0         +3.6 ps   0          0      11,694      hold_margin.rst
11     950aa0c     5      sign-off   +14.5     0         +8.6 ps   0          0      11,696      closure_signoff.rst
12     1538dcc     5      sign-off   +14.5     0         +8.6 ps   0          0      11,696      release.rst
13     b9f79cf     5      sign-off   +14.5     0         +8.6 ps   0          0      11,696      release.rst
14     3d033af     5      final      +14.4     0         +5.8 ps   0          0      11,777      spare_cells.rst
15     447219c     5      final      +13.3     0         +9.4 ps   0          0      not kept    static_drop.rst
16     950e285     5      final      +8.0      0         +8.4 ps   0          0      not kept    port_boundary.rst
17     4982f24     5      sign-off   +14.1     0         +6.7 ps   0          0      11,831      release_1_1.rst
18     1149800     5      sign-off   +14.1     0         +6.7 ps   0          0      11,831      release_1_1.rst
19     72f0a16     5      final      -5.1      -5.1      +10.0 ps  0          0      not kept    speed_grade.rst
20     50a4b8a     5      sign-off   +14.3     0         +5.9 ps   0          0      not kept    speed_grade.rst
21     e659573     5      final      -7.0      not kept  +11.0 ps  0          0      not kept    m8_straps.rst
22     57e7bfe     5      final      +8.9      0         +6.8 ps   0          0      not kept    global_route.rst
23     5edbf75     5      sign-off   +15.7     0         +6.9 ps   0          0      11,944      speed_grade.rst
24     a6bd42b     5      sign-off   +15.7     0         +6.9 ps   0          0      11,944      release_1_2.rst
25     a6bd42b     5      power      +15.7     0         +6.9 ps   0          0      11,944      power.rst
26     see record  5      final      +8.0      0         +7.1 ps   0          0      not kept    power.rst
27     see record  5      final      +5.0      0         +6.3 ps   0          0      not kept    power.rst
28     see record  5      power      +10.0     0         +7.1 ps   0          0      not kept    power.rst
29     7e563bd     5      sign-off   +6.8      0         +6.9 ps   0          0      11,944      power.rst
30     0f80eb3     5      sign-off   +8.5      0         +5.7 ps   0          0      11,883      release_1_3.rst
31     7ad2d34     5      sign-off   +8.5      0         +5.7 ps   0          0      11,883      release_1_3.rst
32     5b1d91f     5      sign-off   +8.5      0         +5.7 ps   0          0      11,883      release_1_3.rst
33     54324e7     5      parent     +8.5      0         +5.7 ps   0          0      11,883      parent_grid.rst
34     5ce5028     5      sign-off   +8.5      0         +5.7 ps   0          0      11,883      release_1_4.rst
35     9580ca1     5      crosstalk  +8.5      0         +5.7 ps   0          0      11,883      crosstalk.rst
36     a3ed0ee     5      eco trial  +18.5     0         +7.0 ps   0          0      not kept    crosstalk.rst
37     3854f11     5      spacing    +4.3      0         +6.1 ps   0          0      not kept    crosstalk.rst
38     9580ca1     5      crosstalk  +8.5      0         +5.7 ps   0          0      11,883      crosstalk.rst
39     b83179f     5      sign-off   +8.5      0         +5.7 ps   0          0      11,883      release_1_5.rst
40     ad382b8     5      sign-off   +8.5      0         +5.7 ps   0          0      11,883      release_1_5.rst
41     see record  5      final      +7.0      0         +7.2 ps   not kept   0      not kept    crosstalk_layout.rst
42     see record  5      final      +9.7      0         +6.4 ps   10         0      not kept    crosstalk_layout.rst
43     see record  5      final      +9.5      0         +6.4 ps   11         0      not kept    crosstalk_layout.rst
44     dcd0833     5      final      +3.3      0         +6.8 ps   12         0      not kept    crosstalk_layout.rst
45     7f641e1     5      final      +5.9      0         +6.9 ps   18         0      not kept    crosstalk_layout.rst
46     3d2de3d     5      final      +5.1      0         +6.9 ps   5          0      not kept    crosstalk_layout.rst
47     44d3d8f     5      final      +8.4      0         +7.7 ps   13         0      not kept    crosstalk_layout.rst
48     9e1b8e6     5      final      +9.7      0         +7.3 ps   9          0      not kept    crosstalk_layout.rst
49     47e07af     5      final      +1.5      0         +7.9 ps   10         0      not kept    crosstalk_layout.rst
50     388268f     5      final      +0.3      0         +7.4 ps   14         0      not kept    crosstalk_layout.rst
51     c08436b     5      sign-off   +9.6      0         +7.7 ps   4          0      12,067      crosstalk_layout.rst
52     e5d13fc     5      sign-off   +9.6      0         +7.7 ps   4          0      12,067      release_1_6.rst
53     see record  5      final      +2.0      0         +7.1 ps   14         0      not kept    crosstalk_finite.rst
54     see record  5      sign-off   +64.5     0         +6.6 ps   15         0      not kept    crosstalk_finite.rst
56     f6f9f55     5      sign-off   +9.6      0         +7.7 ps   4          0      12,067      release_1_7.rst
57     see record  5      sign-off   +6.3      0         +7.9 ps   11         0      11,962      release_1_8.rst
58     894a762     5      sign-off   +6.3      0         +7.9 ps   11         0      11,962      release_1_8.rst
59     40ce3ea     5      sign-off   +6.3      0         +7.9 ps   11         0      11,962      release_1_8.rst
=====  ==========  =====  =========  ========  ========  ========  =========  =====  ==========  ==================

Runs 3 to 7 give the sign-off command's figures: setup at SS and hold at FF on
extracted parasitics, in both modes. Overflow is that of global routing against
the real track capacity. Global routing also named edges over the derated
capacity with free tracks left, one edge in run 5 and two in run 6. DRC counts the
router's violations and the deck's markers beyond those of stock blocks.

Run 3 failed hold by 0.9 ps at FF on an SRAM write-data path, and named 31
unread request bits and 1,055 unlisted crossings. Run 4, with ``--record``,
failed only the record check, and run 5 gave SIGNOFF PASS. The project's own
floorplan check then failed on 66.3% L utilization of the final layout, from
5,736 hold buffers on scan inputs. Run 6 stitched the chains by clock gate, and
gave SIGNOFF PASS with ``--record`` (22 minutes at ``-j 8``), 11.4 ps of hold
at FF, 48.7 mW, 0.71% IR drop and 65.1% L utilization.
Run 7 was ``make signoff`` from a clean checkout, which rebuilt the same layout
and gave SIGNOFF PASS with the record compared, and passed the project's own
checks.
Run 8 froze the outline and put soft blockages over the codebook channel
mouths. Its slack and hold are the flow's own, on its extraction, since only
the sign-off command's placement and routing checks ran on it (both passed).
Its DRC figure counts the router's violations alone.
Runs 9 and 10 ran at 4 threads on their own branches. Run 9 built the clock
trees to the plan of section 9 and gives the flow's own slack. Run 10 set the
hold margins from the measured error of global routes and gives the sign-off
command's slack check alone (``--only slack``). Run 11 joined the outline,
channel blockages, clock trees, hold margins, ECO stage and the shift mode's
scan-port timing at 8 threads, and gave every check of the whole sign-off but
the crossings, which a configuration entry then mended without a layout change.
Runs 12 and 13 were ``make signoff`` from clean checkouts, run 13 with the
release bars. Both rebuilt the layout of run 11 exactly and gave SIGNOFF PASS,
and the project's checks passed. Commit b9f79cf is release 1.0.
Run 14 added 88 groups of spare cells at 4 threads. Its slack is the sign-off
command's, from ``--only`` runs of the timing, electrical, netlist, layout,
DRC and LVS checks, and its area counts the 123 um\ :sup:`2` of spare cells.
Run 15 set the core M5 straps midway between the M9 straps at 4 threads, and
gives the sign-off command's slack, electrical, drop, routing, DRC and grid
checks alone. Its electrical check failed on four slew pins of ECO hold
buffers. Run 16 put one buffer at each signal pin at 4 threads, and gives the
slack and electrical checks alone. Run 17 joined the spare cells, the M5
straps, the port boundary and the views written from sign-off's extraction at
8 threads, and gave SIGNOFF PASS with ``--record`` (about 20 minutes at
``-j 8``). Its area counts the 123 um\ :sup:`2` of spare cells.
Run 18 was ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit 1149800. It rebuilt the layout of run 17 exactly and gave SIGNOFF PASS
with the release bars, and the project's checks passed. Commit 1149800 is
release 1.1.
Runs 19 to 23 close the layout at 625 ps for the 1.6 GHz grade, and their
slack is setup at SS at that period. Run 19 changed only the period, and its
slack comes from the failing-endpoint list on the extracted SPEF of its final
layout, its hold from the flow's final report. Run 20 added the threshold
plan of registers, gates and tree cells and gives the sign-off command's
slack, clocks and electrical checks of the 1.6 GHz configuration alone. Runs
21 and 22 centred the M8 straps and took the trunk rule off M6, at 4 threads
on their own branches, and give the flow's own slack on its extraction. Run
23 joined the three at 8 threads and gave SIGNOFF PASS with ``--record`` for
both configurations, +70.7 ps of setup at SS at 1.47 GHz and +15.7 ps at
1.6 GHz. Its area counts the spare cells.
Run 24 was ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit a6bd42b. It rebuilt the layout of run 23 exactly and gave SIGNOFF PASS
with the release bars at both grades, and the project's checks passed. Commit
a6bd42b is release 1.2.
Runs 25 to 30 lower the standard cells' power on the sustained window of the
workload, and their slack is setup at SS at 625 ps. Run 25 is the power and
drop checks alone on release 1.2's layout with the window. Runs 26 to 28 ran
on branches of their own, 26 and 27 at 8 and 4 threads from the floorplan and
28 on release 1.2's routed database at 4 threads, and give the flow's own
slack on its extraction; runs 26 to 28 were judged by the power check alone.
Run 29 gives the sign-off command's figures at 1.6 GHz, the layout of run 28
with the final recovery stage. Run 30 joined the operand enable and the
recovery stage at 8 threads and gave SIGNOFF PASS with ``--record`` for both
configurations, +63.5 ps of setup at SS at 1.47 GHz and +8.5 ps at 1.6 GHz.
Run 31 was ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit 7ad2d34. It rebuilt the layout of run 30 exactly and gave SIGNOFF PASS
with the release bars at both grades, and the project's checks passed. The
model check of ``make handoff`` at that commit failed on ``ret_ready``, so run
32 repeated the release run on commit 5b1d91f, after that check was mended, with
the same result. Commit 5b1d91f is release 1.3.
Run 33 is the parent check with the parent's supply grid and the drop
analysis through it, on the layout and abstract of run 32, at 4 threads. Its
slack and area are those of run 32. Every M9 strap was joined in all four
orientations, and with the Pad straps fed only at their ends on the block's
edges the drop rose to 6.74% on ``VSS`` at 1.6 GHz, so the straps need a feed
point every 100 um, which gives 1.89% at worst.
Run 34 was ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit 5ce5028. It rebuilt the layout of run 30 exactly and gave SIGNOFF PASS
with the release bars at both grades, and the project's checks, ``make
handoff`` and ``make check-parent`` passed on its build. Commit 5ce5028 is
release 1.4.
Runs 35 to 38 time layouts at the crosstalk bound with the project's own
analysis, whose figures the record gives. Their WNS and hold columns are
factor 1 on sign-off's extraction at 625 ps. Run 35 is release 1.4's layout,
run 36 the repair at the bound (5,470 cells added, 66.75% utilization), run
37 the clock nets with double spacing, and run 38 release 1.4's layout with
every clock net held at factor 1.
Runs 39 and 40 were ``make signoff SIGNOFF_ARGS=--release`` from clean
checkouts of commits b83179f and ad382b8, which rebuilt the layout of run 30
exactly. Run 40's crosstalk check failed on its own rule for the glitch
screen's pending rows, which commit 5500ac1 mends, and that check passed
again on run 40's build. Commit 5500ac1 is release 1.5.
Run 30's global route leaves 27 overflowed gcell edges after repair, 21 of
them one to three tracks over the capacity that the report gives and 6 with
tracks free, and detailed routing ends with no violation.
Runs 41 to 51 rebuild the layout from synthesis with the flow changes of
release 1.6 (record "Runs 41 to 51: a layout built for crosstalk"). Their
WNS and hold columns are the flow's final report on sign-off's extraction at
625 ps, and the overflow column counts the overflowed gcell edges after
repair on global routes. Run 41 (100 ps data slew) and runs 42 and 43 (200
ps, with and without a spacing rule on the clock nets) ran on copies of the
checkout with those values. Runs 41, 42, 43, 45, 47, 48 and 50 filled more of the L
than the floorplan check allows, and run 49 left 230 SE pins over the data
slew limit in sign-off. Run 51 is the layout of release 1.6, and run 52 is
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
e5d13fc, which rebuilt it exactly. Rows 51 and 52 give sign-off's slack at
625 ps and its cell area.
Run 53 rebuilt the layout from synthesis at a data slew limit of 150 ps and a
repair wire length of 50 um, on a copy of the checkout with those two
values, and run 54 added a noise stage between route and ECO on a working
copy of the flow, whose WNS and hold columns are sign-off's at 680 ps
(record "Unbounded crosstalk victims and held noise", section 4). Neither
layout was delivered. Run 55 timed release 1.6's layout with release 1.7's
crosstalk analysis and is no layout run. Run 56 is ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of commit f6f9f55.
Run 57 rebuilt the layout from synthesis with the mended fill crossing
(commit 720d4a1) in the working checkout, and run 58 was ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of commit 894a762, stopped
after its flow and the 680 ps grade's sign-off, when run 57's glitch check
had failed on stale pending rows. Run 59 is ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of commit 40ce3ea. All three
built the same layout byte for byte, and rows 57 to 59 give sign-off's slack
at 625 ps and its cell area.
