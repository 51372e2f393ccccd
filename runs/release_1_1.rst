.. ============================================================================
.. release_1_1.rst : sign-off of release 1.1 against release 1.0
.. ============================================================================

=======================================
Runs 17 and 18: sign-off of release 1.1
=======================================

1 Runs
======

Release 1.1 changes the layout and the hand-off views of release 1.0, not the
RTL, which stays at commit 9f26109. The outline, the notch, the pins and the
macro positions are those of release 1.0. Four changes went in, each with its
own record.

- One ``BUFx2_ASAP7_75t_SL`` at each signal pin, fixed and kept from repair,
  the clock roots at their pins and the scheduler's ready register held at
  its pin (record "Port boundary of the block", run 16).
- 88 groups of spare cells, inputs tied, outputs open, off the scan chains
  and the clock trees (record "Spare cells", run 14).
- The core M5 straps midway between the M9 straps, so that every M9 strap
  reaches the rails through its via stacks (record "Static drop and the M5
  strap position", run 15).
- Timing models and SPEF written from an extraction made as sign-off makes
  it, an abstract whose obstructions carry a design-rule width, and three new
  checks of ``make handoff`` (record "Timing models and abstract checked in a
  parent").

Run 17 joined the four at 8 threads (commit 4982f24). ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` built the layout to GDS and the views, ran
the whole sign-off command, which renewed ``runs/signoff.csv``, and then
``make checks`` on the final layout. ``make handoff`` and ``make
check-parent`` followed on the same build. The sign-off command took about
20 minutes.

Run 18 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
the release commit with an empty build folder, at 8 threads. Its result is
given in section 7.

2 Verdicts
==========

Run 17 ended as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1100 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=11831 ... power_mw=48.803 period_ns=0.68 setup_slack_ns=0.014095 hold_slack_ns=0.006703 ...
   SIGNOFF PASS ntd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   ...
   30 passed, 0 failed

The lock check had nothing to compare in that checkout's location, and the
record check only wrote the figures. Both run in run 18.

3 Figures
=========

The main figures of release 1.1 against release 1.0 are given in the
following table. Release 1.0's figures are those of run 13, which a rebuild
of commit b9f79cf on this machine gave again with the same final DEF.

=======================================  ================  ================
Figure                                   Release 1.0       Release 1.1
=======================================  ================  ================
setup WNS, SS, func                      +14.5 ps          +14.1 ps
hold WNS, FF, func and shift             +8.6 ps           +6.7 ps
setup WNS, SS, shift                     +378 ps           +376 ps
function cells (placed, no taps)         67,597            67,870
spare cells                              none              1,144
standard-cell area, spares included      11,696 um2        11,831 um2
L utilization, final                     64.8%             65.2%
SLVT share of function cells (routed)    18.8%             15.1%
repair buffers on stall, enable and      0.88%             0.84%
broadcast nets
power on the workload                    49.2 mW           48.8 mW
static drop, VDD                         0.948%            0.528%
static drop, VSS                         0.758%            0.688%
port-register skew, func, SS and FF      7.6 and 10.3 ps   6.7 and 7.2 ps
clock-tree slew, SS                      49.4 ps           43.6 ps
worst input pin load                     7.61 fF           0.86 fF
                                         (``ret_ready``)   (``req_data[20]``)
farthest port cell from its pin          45.8 um           3.07 um
model optimism past sign-off, SS         10.8 ps           2.2 ps
DRC markers beyond stock, LVS            0, clean          0, clean
=======================================  ================  ================

Hold at FF is 1.9 ps lower on the new placement. The worst hold path at FF
runs from the scheduler's slot write data (``u_sched.slot_wr_data[4]``) into
the write data of an index SRAM, in both modes, and the worst at SS from
``fill_tdata[7]`` to its input register. The model optimism is the worst port
of the parent comparison of ``make check-models``. Release 1.0's figure is
that of its own views on its own layout.

4 Port boundary
===============

The boundary of each port group on the final layout of run 17 is given in the
following table, from the floorplan check with the extracted SPEF. Load is the
worst of SS and FF at an input pin, and distance is the worst of the group
from the pin's centre to the cell's pin, along x plus y. Release 1.0's figures
are those of the port boundary record.

===============  ====  ======================  =========  =========  ========  ========
Group            Pins  Cell, release 1.1       Load 1.0   Load 1.1   Dist 1.0  Dist 1.1
===============  ====  ======================  =========  =========  ========  ========
``req_valid``    1     BUFx2, SLVT             1.12 fF    0.77 fF    4.00 um   2.12 um
``req_data``     65    BUFx2, SLVT             0.91 fF    0.86 fF    3.04 um   2.39 um
``ret_ready``    1     BUFx2, SLVT             7.61 fF    0.73 fF    45.80 um  2.04 um
``fill_tvalid``  1     BUFx2, SLVT             0.69 fF    0.67 fF    1.09 um   1.63 um
``fill_tlast``   1     BUFx2, SLVT             0.64 fF    0.69 fF    1.20 um   1.47 um
``fill_tdata``   128   BUFx2, SLVT             1.17 fF    0.79 fF    4.55 um   2.21 um
``rst_core_n``   1     BUFx2, SLVT             2.10 fF    0.72 fF    18.05 um  2.12 um
``rst_fill_n``   1     BUFx2, SLVT             2.13 fF    0.74 fF    15.43 um  2.53 um
``scan_en``      1     BUFx2, SLVT             0.79 fF    0.71 fF    2.21 um   2.14 um
``scan_in``      8     BUFx2, SLVT             0.82 fF    0.83 fF    2.69 um   3.07 um
``req_ready``    1     BUFx2, SLVT                                   5.04 um   2.02 um
``ret_valid``    1     BUFx2, SLVT                                   16.41 um  2.05 um
``ret_data``     40    BUFx2, SLVT                                   2.98 um   2.36 um
``fill_tready``  1     BUFx2, SLVT                                   1.69 um   1.22 um
``scan_out``     8     BUFx2, SLVT                                   2.72 um   2.77 um
``clk_core``     1     BUFx12, LVT, root       1.78 fF    1.39 fF    5.66 um   2.80 um
``clk_fill``     1     BUFx12, LVT, root       1.43 fF    1.41 fF    2.61 um   2.77 um
===============  ====  ======================  =========  =========  ========  ========

The worst sign-off slack of each port group is given in the following table,
in picoseconds, from ``scripts/port_slack.py`` on the sign-off output of
release 1.0 (a rebuild of commit 28195ee, whose final DEF is that of
commit b9f79cf) and of run 17. Request, return,
fill and reset groups are those of the func mode and the scan groups those of
the shift mode. Each figure is the worst row of the run's ``sta.tsv`` that
starts or ends at a port of the group, and reset slack is that of the
recovery check.

===============  ========  ========  ========  ========  ========  ========  ========  ========
Group            Setup SS  Setup SS  Setup FF  Setup FF  Hold SS   Hold SS   Hold FF   Hold FF
                 1.0       1.1       1.0       1.1       1.0       1.1       1.0       1.1
===============  ========  ========  ========  ========  ========  ========  ========  ========
``req_valid``    50.0      28.4      202.2     190.0     60.3      74.5      30.9      36.3
``req_data``     109.4     140.8     242.1     256.0     25.0      42.3      10.6      19.9
``ret_ready``    105.2     100.5     232.7     237.7     68.0      75.6      34.3      34.3
``req_ready``    124.9     151.1     241.0     263.5     179.4     179.8     95.5      87.9
``ret_valid``    124.3     161.2     252.1     268.5     211.9     164.7     110.5     86.2
``ret_data``     213.5     173.5     309.7     284.3     114.7     139.7     50.7      68.4
``fill_tvalid``  348.1     356.2     463.8     466.3     53.1      58.6      14.5      18.9
``fill_tlast``   382.9     395.3     486.4     490.1     71.2      62.9      26.5      24.5
``fill_tdata``   380.1     388.9     484.7     486.6     36.4      24.7      9.2       8.0
``fill_tready``  402.8     412.2     494.3     497.2     131.6     132.6     62.7      62.5
``rst_core_n``   437.7     375.8     561.2     523.8
``rst_fill_n``   606.3     592.5     643.9     634.9
``scan_in``      2,670.0   2,689.0   2,831.0   2,836.7   49.8      76.3      12.3      29.1
``scan_out``     2,541.8   2,687.1   2,771.8   2,818.7   185.8     150.9     84.3      69.5
``scan_en``      1,598.1   1,503.8   2,285.1   2,224.0   45.0      47.4      15.6      20.0
===============  ========  ========  ========  ========  ========  ========  ========  ========

Every budget is met at both corners. ``req_valid`` lost 21.6 ps at SS, for
the cause that the port boundary record gives: it ends at the enable of the
request stage's clock gate, which is clocked earlier against the budget's
reference register than in release 1.0. ``ret_data`` lost 40 ps on its worst
bit, and ``rst_core_n`` 62 ps of its 680 ps bound, both with large margins
left.

5 Spare cells
=============

The spare check of ``make checks`` gave the following inventory on the final
layout of run 17.

.. code-block:: text

   PASS spares/reach: 15752 registers, farthest 19.0 um from a group, limit 24.0 um, 0 beyond
   kind     cell                   fill  fetch  front   lane  total
   inv      INVx2_ASAP7_75t_R        32     40     22     82    176
   buf      BUFx2_ASAP7_75t_R        16     20     11     41     88
   nand2    NAND2x1_ASAP7_75t_R      32     40     22     82    176
   nor2     NOR2x1_ASAP7_75t_R       32     40     22     82    176
   aoi21    AOI21x1_ASAP7_75t_R      16     20     11     41     88
   oai21    OAI21x1_ASAP7_75t_R      16     20     11     41     88
   xor2     XOR2x1_ASAP7_75t_R       16     20     11     41     88
   sdff     SDFHx1_ASAP7_75t_R       16     20     11     41     88
   tiehi    TIEHIx1_ASAP7_75t_R      16     20     11     41     88
   tielo    TIELOx1_ASAP7_75t_R      16     20     11     41     88

   region    groups  registers cells near  spares  spare share  farthest (um)
   fill          16       1575       5632     208        3.69%           12.5
   fetch         20       1292       5521     260        4.71%           17.1
   front         11       1038       3877     143        3.69%           19.0
   lane          41      11847      52840     533        1.01%           18.2

The sign-off command counts the spare cells among its placed cells (69,014),
and the flow's reports and the project's checks count them apart (67,870
function cells). The scan check found all 15,737 scan flip-flops of the
function on the chains and the 88 spare flip-flops apart.

6 Drop, models and abstract
===========================

The sign-off command's drop check gave 0.528% on ``VDD`` (3.70 mV at the bias
SRAM, x 130.6, y 23.3 um) and 0.688% on ``VSS`` (4.82 mV at a clock leaf
buffer in the west arm's lane band, x 38.6, y 126.9 um). Every M9 strap now
reaches the rails through its stacks, where 31 of 46 had none in release 1.0.

``make handoff`` on run 17 gave the following lines.

.. code-block:: text

   abstract check: 0 failed
   view check: 0 failed
   pin table: 294 pins, 346 rows, 0 differences, 9 longer supply shapes against tests/cases/pins_rel10.txt
   model context SS: 258 ports compared, 0 failed, bound 5.0 ps
   model context FF: 258 ports compared, 0 failed, bound 5.0 ps

The nine longer supply shapes are ``VSS`` M9 straps that now reach 31 nm
further at one or both ends, because a stack lands on the outermost rail.
Their x extent, width and layer are those of release 1.0. ``make
check-parent`` on the abstract of run 17 gave the following lines.

.. code-block:: text

   parent R0: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   parent MX: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   parent MY: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   parent R180: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations

7 Release run
=============

Run 18 checked out commit 1149800 into a new folder with an empty build
folder and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release``. It took 30
minutes. The layout is that of run 17: the final DEF and GDS have the same
SHA-256 sums (0a7ed417... and 6a4bf70b...). The lock and record checks, which
had nothing to compare in run 17, both passed, and ``report.json`` gives
``release`` true with nothing left unrun. It ended as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=11831 ... power_mw=48.803 period_ns=0.68 setup_slack_ns=0.014095 hold_slack_ns=0.006703 ...
   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   30 passed, 0 failed

On the build of run 18, ``make handoff THREADS=4`` passed its four checks
with the lines of section 6, and ``make check-parent THREADS=4`` routed all
four orientations with 140 nets, no unrouted net and no router violation.
``.ci/run`` on another clean checkout of commit 1149800, with an empty home
folder, passed all 9 steps in 9 minutes.

Commit 1149800 is release 1.1.

8 Not checked
=============

The sign-off command's antenna, frozen, rebuilt, levels and faults checks had
nothing to judge, as in release 1.0. No fix has been made with a spare cell,
so a metal-only change and the test patterns of a used spare flip-flop are
untried. The parent of ``make check-parent`` has no power grid, and only the
router's own checks ran on it. Hold was not compared between the models and
sign-off, and there is no shift-mode model. Only the R0 placement of the
block was timed.
