.. ============================================================================
.. speed_grade.rst : closing the layout at 625 ps for the 1.6 GHz grade
.. ============================================================================

==========================================
Runs 19 to 23: closing the 1.6 GHz grade
==========================================

1 Starting point
================

The final layout of release 1.1 was timed at 625 ps with the sign-off derates
and sign-off's SPEF of that layout (``make failing-endpoints
CORE_PERIOD_PS=625``, with ``WORST_DEF`` and ``WORST_SPEF`` naming release
1.1's final DEF and its sign-off SS parasitics). Every endpoint that misses
setup at SS is listed with its worst path, and grouped by the first of these
that matches: a crossing, a port, an SRAM output as start, an SRAM pin as end,
a clock-gate enable, and the endpoint's unit. The groups are given in the
following table.

=========================================  =========  ========  ==========
Group                                      Endpoints  WNS (ps)  TNS (ps)
=========================================  =========  ========  ==========
lane                                       982        -40.9     -14,808.2
address unit                               47         -37.4     -876.3
scheduler, weights, return and control     31         -21.9     -317.4
arbitration and fetch                      15         -27.8     -222.0
request, return, fill and scan ports       2          -28.0     -43.4
SRAM read                                  1          -16.9     -16.9
SRAM address and write data                0          met       0
clock-gate enables                         0          met       0
fill and core crossing                     0          met       0
fill and configuration                     0          met       0
total                                      1,078      -40.9     -16,284.2
=========================================  =========  ========  ==========

The lane misses are the Booth digit, weight and product registers of the dot
product (digits to product 231 endpoints, weight capture to product 119,
partial to total 42) and the interpolation sum and carry into the pending
registers (556). The address unit misses are the factor registers into the
E2 partial products, and those of the fetch group the E2 indices into the
direct-issue and pending registers of the arbiter. The ports are
``req_valid`` into the request-stage clock gate (-28.0 ps) and into the ready
register (-15.5 ps).

2 Causes
========

Three causes were read from the paths.

- Slow registers. Every register was ``SDFHx1`` RVT. On the worst path
  (lane 1, digit 164 to product 221) the launch register took 95.5 ps from
  clock to output and the capture register 38.3 ps of setup, 134 ps of the
  567 ps that the period leaves after the uncertainty. Repair may not touch
  registers, so no run had ever changed their threshold. A trial on release
  1.1's layout that made the 1,271 registers at either end of a failing path
  SLVT, with the same wires, moved the worst slack from -40.9 to -28.0 ps and
  the total from -16,284 to -2,808 ps (412 endpoints), and left the request
  port as the worst path.
- A deep tree of LVT cells. ``clk_core`` reached the registers after 387 ps at
  SS through ten to thirteen levels. On the 20 worst paths
  (``make clock-paths``) the launch and capture branches shared 223.5 ps on
  average and diverged for 193.6 and 163.2 ps. The skew that the checks lost
  was 30.4 ps on average, of which 20.6 ps remain with the derates taken off,
  so the 5% derates cost about 10 ps and the skew between gated branches the
  rest. On the worst path both branches leave one leaf buffer for two clock
  gates, one with three levels below it and one with two, and the capture
  register is clocked 58.5 ps before the launch register (21.7 ps after the
  pessimism removed).
- An early request gate. The request stage's clock gate was clocked at
  174.4 ps, 213.5 ps ahead of the 387.9 ps mean register arrival to which the
  ``req_valid`` budget refers, and its RVT ``ICGx1`` asked 62.2 ps of setup on
  its enable (``make gate-lead``). The enable path itself is two cells.

3 Runs
======

Runs 19, 20 and 23 were judged on the extracted SPEF of their final layouts,
written as sign-off extracts it, with the failing-endpoint list at 625 ps.
Runs 21 and 22 changed the power grid and the trunk rule on their own
branches, were judged by the grid, drop and routing figures of their records
and the flow's own slack, and had no failing-endpoint list.

- Run 19 (commit 72f0a16, 4 threads) changed only the period: the flow
  closes at 625 ps, and synthesis and repair work to it. One endpoint failed,
  ``req_valid`` into the request gate, by 5.1 ps, with the gate clocked at
  188.3 ps.
- Run 20 (commit 50a4b8a, 4 threads) added the threshold plan of section 5
  and built the tree of SLVT buffers. No endpoint failed at 625 ps and the
  worst slack was +14.3 ps. The sign-off command's slack, clocks and
  electrical checks of the grade passed on it (``--only``), with +14.3 ps of
  setup at SS and +5.9 ps of hold.
- Run 21 centred the M8 straps on their rails (record "M8 straps centred on
  their rails").
- Run 22 took the double-width trunk rule off M6 (record "Global-route
  overflow of the lane band").
- Run 23 (commit 5edbf75, 8 threads) joined the three and is the layout of
  the release. No endpoint failed at 625 ps and the worst slack on the
  extracted SPEF was +15.7 ps. The whole sign-off command ran on it with
  ``--record``, first ``signoff/ntd.toml`` and then ``signoff/ntd_1g6.toml``,
  and gave SIGNOFF PASS for both (28 checks passed, 6 not applicable, each
  run about 15 minutes at ``-j 8``). The 1.47 GHz run gave +70.7 ps of setup
  at SS and +6.9 ps of hold at FF, and the 1.6 GHz run +15.7 ps and +6.9 ps.

The figures of the runs are given in the following table, with those of
release 1.1 timed at 625 ps. Insertion and hold buffers are the flow's final
report, slack and endpoints the failing-endpoint list.

=================================  ============  ========  ========  ========
Figure                             release 1.1   run 19    run 20    run 23
=================================  ============  ========  ========  ========
setup WNS at SS, 625 ps (ps)       -40.9         -5.1      +14.3     +15.7
failing endpoints                  1,078         1         0         0
``clk_core`` insertion at SS (ps)  387.2         394.9     304.2     302.1
``clk_core`` skew at SS (ps)       24.6          21.8      23.9      23.5
tree buffers, ``clk_core``         1,563         1,677     1,520     1,520
hold buffers                       1,454         1,381     1,388     1,478
SLVT share of cells                15.1%         18.0%     20.6%     23.4%
=================================  ============  ========  ========  ========

4 Lane paths
============

The product and interpolation paths were given a budget by stage at 625 ps,
which sums to the period with 15 ps to spare. It is given in the following
table with the worst path of each kind of release 1.1 and of run 23, both on
extracted SPEF at 625 ps. Skew is the capture clock's lead on the launch clock
less the pessimism removed. All figures are in ps.

==========================  =======  ======  ======  =======  ======  ======
Stage                       Product  1.1     run 23  Interp.  1.1     run 23
                            budget                   budget
==========================  =======  ======  ======  =======  ======  ======
clock to output             100      95.5    128.1   105      108.3   106.4
first gates, Booth select   85       78.9    88.6    25       24.2    26.1
carry-save adders           185      202.2   174.9   150      182.3   54.7
carry propagation           170      209.0   162.9   150      161.3   77.8
round, saturate, select     0        0       0       105      103.4   254.1
setup                       25       38.3    19.5    30       32.0    32.6
uncertainty                 20       20.0    20.0    20       20.0    20.0
skew                        25       21.7    15.6    25       28.2    34.8
slack                       15       -40.9   +15.7   15       -34.8   +18.5
==========================  =======  ======  ======  =======  ======  ======

The product path of release 1.1 (lane 1, digit 164 to product 221) ran
through 16 cells after its register, and the interpolation path (lane 4, sum
36 to pending 17) through 20. The RTL is unchanged, and synthesis at 625 ps
built both anew. The product path of run 23 keeps its carry-save and carry
stages within budget and spends the rest on its launch register, an RVT
``SDFHx1`` that takes 128.1 ps to its output and that neither margin of
the threshold plan made SLVT. The worst
interpolation path of run 23 starts at a carry register instead (lane 2,
carry 0 to pending 5) and splits its stages otherwise. It spends 132 ps in
adders and 254 ps in the rounding and selection logic, against 405 ps that
the budget gives the three, and meets by 18.5 ps.

5 Threshold plan
================

Repair chooses the threshold of every cell but the registers and clock
gates, which come from the netlist. ``flow/vt_plan.tcl`` therefore sets
theirs by slack. Every clock gate is SLVT before global placement. After
repair of the design rules at placement, with ideal clocks, a register at
either end of a path under 25 ps becomes SLVT (the margin stands for the
tree's skew), and once the tree is built the same is done under 10 ps. The
tree is built of SLVT buffers. The share of each kind of cell in run 23 is
given in the following table (``make vt-by-kind``).

==================  ======  ======  ======  ======  ======
Kind                Cells   SLVT    Share   LVT     RVT
==================  ======  ======  ======  ======  ======
registers           15,752  1,781   11.3%   0       13,971
clock gates         266     266     100%    0       0
clock tree          1,649   1,649   100%    0       0
hold buffers        1,478   1       0.1%    0       1,477
port buffers        259     259     100%    0       0
logic and repair    49,329  12,129  24.6%   13,456  23,744
all                 68,733  16,085  23.4%   13,456  39,192
==================  ======  ======  ======  ======  ======

Release 1.1 had 10,218 SLVT cells (15.1%), none of them registers, gates or
tree cells. The registers made SLVT by unit at the clock tree stage of run 23
are given in the following table.

=================  =========  =====  =====
Unit               Registers  SLVT   Share
=================  =========  =====  =====
lane 0             2,262      395    17.5%
lane 1             2,262      247    10.9%
lane 2             2,262      311    13.7%
lane 3             2,262      303    13.4%
lane 4             2,262      296    13.1%
``u_sched``        222        90     40.5%
``u_addr``         336        76     22.6%
``u_index_fetch``  89         11     12.4%
``u_bank_arb``     91         9      9.9%
``u_ctrl``         18         4      22.2%
``u_cb_fetch``     1,128      32     2.8%
``u_cfg``          242        4      1.7%
``u_weight_seq``   539        3      0.6%
``u_return``       462        0      0%
``u_fill_cdc``     1,333      0      0%
=================  =========  =====  =====

Leakage at the power check's corner rose from 2.45 mW (release 1.1, run 18)
to 2.59 mW, and the hold buffers from 1,454 to 1,478.

6 Clock tree
============

The tree of run 23 is built of SLVT buffers. Its insertion delay, skew, slew
and the latency that the 20 worst paths share are given in the following
table against release 1.1, both at 625 ps.

=====================================  ============  ========
Figure                                 release 1.1   run 23
=====================================  ============  ========
insertion at SS, mean (ps)             387.2         302.1
insertion at FF, mean (ps)             227.5         193.2
skew at SS, flow's report (ps)         24.6          23.5
worst clock-pin slew at SS (ps)        43.5          46.0
20 worst paths, launch latency (ps)    417.1         326.8
20 worst paths, capture latency (ps)   357.8         280.3
shared latency (ps)                    223.5         170.5
divergent latency, launch (ps)         193.6         156.3
divergent latency, capture (ps)        163.2         131.7
pessimism removed (ps)                 28.9          21.9
skew lost by the checks (ps)           30.4          24.6
skew without derates (ps)              20.6          16.2
=====================================  ============  ========

The branches still part above the clock gates, because each gate heads the
tree of its own registers. A tree whose leaves are clustered by the data
flow, with the gates of a lane's digit, product and sum registers on one
leaf buffer, was not built, since the grade met its period without it. The
skew that it would save is at most the derate share of about 8 ps on the
worst paths.

7 Request port and clock-gate enables
=====================================

The request gate's enable missed by 28.0 ps on release 1.1 at 625 ps and by
5.1 ps in run 19. Its enable path is two cells, so the miss lay in the gate's
lead on the mean arrival to which the ``req_valid`` budget refers, and in the
gate's setup. The SLVT tree is shorter, and the lead of every gate shrinks
with it, while the SLVT gate asks less setup. The gates' leads and the worst
enables are given in the following table (``make gate-lead``, mean arrival
from each layout's sign-off run).

=====================================  ============  ========
Figure                                 release 1.1   run 23
=====================================  ============  ========
mean register arrival at SS (ps)       387.9         304.3
request gate clock arrival (ps)        174.4         155.4
request gate lead (ps)                 213.5         148.9
request gate setup (ps)                62.2          38.8
``req_valid`` to the gate, slack (ps)  -28.0         +55.7
gate leads, least, median, most (ps)   50.8, 83.5,   41.8, 64.8,
                                       237.3         172.4
=====================================  ============  ========

On release 1.1 at 625 ps the stall registers' worst enables were those of a
lane's pending gate (+25.1 ps, gate 166.8 ps ahead) and of a landing gate
(+25.6 ps, 218.4 ps ahead). In run 23 no stall register starts any of the ten
worst enables, the tenth of which keeps 98.1 ps.

8 Not done
==========

The RTL is that of commit 9f26109. No macro moved. The data-flow clustering
of section 6 was not tried. Only one placement was made of each run.
