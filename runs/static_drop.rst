.. ============================================================================
.. static_drop.rst : static drop of run 7, release 1.0 and the M5 fix
.. ============================================================================

=====================================
Static drop and the M5 strap position
=====================================

1 Layouts and analysis
======================

The static drop on VDD rose from 0.71% in run 7 to 0.95% in runs 11 to 13.
Three layouts were analysed with the sign-off command's own drop check
(``signoff run signoff/ntd.toml --only ir``, which also runs the power
analysis on the workload), the M5 fix together with the checks of section 4.
The layouts are given in the following table.

==================  ========  ==========================================================
Layout              Commit    Build
==================  ========  ==========================================================
run 7               3445458   rebuilt from a clean worktree at 4 threads
release 1.0         b9f79cf   layout of run 13; the flow at 4 threads rebuilt the same
                              final DEF bit for bit
M5 fix              447219c   flow from the floorplan on, at 4 threads
==================  ========  ==========================================================

The rebuilt run 7 gave the clock figures of its record (54.5 ps clock-tree
slew, 383 ps insertion at SS) and 0.712% drop, so it stands for run 7. The
maps and tables come from ``scripts/ir_map.py``, which reads the check's
voltage and instance power files and the final DEF. Its command line is given
in section 5.

2 Cause
=======

2.1 Grid
--------

The grid stage's DEF of run 7 and of release 1.0 hold the same supply shapes
and vias, shape for shape, so the grid did not move the drop. Both have the
same fault, against the plan's power grid, which has a stack at each crossing:
31 of the 46 M9 straps have no via stack at all, and the rails of the west arm
reach the M9 straps only over M8 and the thin M5 straps. The block held 1,683
stacks against about 7,400 crossings of an M9 strap with a rail of its net.

The M5 straps had a pitch of 5.4 um, which the grid snapped to 5.472 um on
the 0.048 um M5 tracks. Their offset put the first VDD M5 strap 8 nm from the
first VDD M9 strap, at x 9.2 um, and at that pitch a VDD M5 strap then lay
under every M9 strap of either net, 32 nm further east each time. The grid
drops a whole stack without a message where another shape stands in its way,
so none of these straps got a stack. Only past x 170 um had the M5 straps
moved clear of the M9 straps, and the east arm's straps had their stacks.
The strap at x 161.556 um had none either, with the M5 strap 28 nm outside
its edge, so a clearance of a few nanometres is not enough.

2.2 What moved the worst point
------------------------------

The worst VDD pin of release 1.0 lies at x 39.1, y 167.1 um, in the top row of
the 10 um channel between index banks 2 and 3. Above the last VDD M8 strap
(y 159.4 um) these rows are fed by one 0.12 um M5 strap alone. The following
table compares that part of the channel (x 36.2 to 46.2, y 159.4 to 168.5 um)
in both layouts, with power from the check's instance power file.

====================================  ================  ================
Figure                                Run 7             Release 1.0
====================================  ================  ================
clock-tree cells                      11, 0.026 mW      9, 0.053 mW
hold and repair cells                 54, 0.011 mW      18, 0.002 mW
other cells                           99, 0.024 mW      104, 0.032 mW
all cells                             0.061 mW          0.087 mW
worst VDD drop there                  3.97 mV           6.64 mV
====================================  ================  ================

In both layouts a branch of the core clock tree runs along the top rows of
this channel, beside the two BUFx24 heads of gated branches. The trees of the
closure work (record "Clock trees built for the slew limit at SS") built that
branch from LVT BUFx6f cells where run 7 had RVT BUFx2, and made the heads
LVT. The worst pin of release 1.0 is the leaf buffer
``clkbuf_leaf_104_clk_core`` among them. The power of these cells doubled at
the far end of the M5 strap. Over the whole west arm the cells drew 13.0 mW
against 11.6 mW, with the clock trees at 3.4 mW against 2.9 mW, which raised
the drop of the M8 mesh that fed every west-arm rail. The trunk rule changes
only signal wires, which the analysis does not see, and the hold buffers that
the closure work removed drew under 0.1 mW in all. The worst pin of run 7 was
an input buffer of the fill port at the west edge (x 1.4, y 85.6 um), where
the M9 strap at x 9.236 had no stack either.

3 Fix
=====

The M5 straps now repeat at exactly half the 10.88 um of the snapped M9
straps, 5.44 um, and stand at the quarter points between them, about 0.5 um
clear of each M9 strap. They are not snapped, because the M5 track pitch does
not divide 10.88 um, and any snapped pitch walks under the M9 straps again
within the block's width. The grid stage also counts the stacks of every M9
strap and fails where a strap reaches fewer than 85% of the rails of its net
that it crosses. A rail under an M8 strap has no stack, so about 90% is
normal. Run once on the release 1.0 grid, the check failed as follows.

.. code-block:: text

   M9 VDD strap at x 248.596 has stacks on 0 of 89 rails
   M9 VDD strap at x 161.556 has stacks on 0 of 89 rails
   ...
   M9 VSS strap at x 14.676 has stacks on 0 of 227 rails
   [ERROR FLW-0030] 31 M9 straps reach too few rails through their stacks.

The M9 straps keep their positions and widths. Where a stack now lands on the
outermost rail, a VSS strap reaches 31 nm further (y 2.120 instead of 2.151,
or 168.520 instead of 168.489 um). That holds for 11 straps, 9 more than in
release 1.0, and their pin shapes in the abstract follow. Every signal pin
shape of the abstract is unchanged, and the abstract check of ``make
handoff`` passed.

4 Result
========

The following table gives the figures of the three layouts. Drop comes from
the drop check. Slack, router violations and DRC of the M5 fix come from one
run of the sign-off command on its layout (``--only
slack,electrical,ir,routing,drc,grid``), and those of run 7 and release 1.0
from their records.

====================================  ==============  ==============  ==============
Figure                                Run 7           Release 1.0     M5 fix
====================================  ==============  ==============  ==============
static drop, VDD                      0.712%          0.948%          0.651%
                                      4.98 mV         6.64 mV         4.56 mV
static drop, VSS                      0.703%          0.758%          0.610%
mean VDD drop over all pins           0.97 mV         1.06 mV         0.38 mV
worst VDD pin, x and y (um)           1.4, 85.6       39.1, 167.1     17.1, 167.7
M9 straps without a stack             31 of 46        31 of 46        0 of 46
stacks from M9 to the rails           1,683           1,683           6,716
stacks within 10 um of x 39.1,        0               0               19
y 167.1 um
setup WNS, SS                         +15.1 ps        +14.5 ps        +13.3 ps
hold WNS, FF                          +11.4 ps        +8.6 ps         +9.4 ps
router violations, DRC                0, 0            0, 0            0, 0
slew, capacitance, fanout             met             met             4 slew pins
                                                                      over
====================================  ==============  ==============  ==============

The worst VDD pin now lies at the top of the channel between index banks 0
and 1. The VDD M9 straps at x 9.236 and 20.116 um stand over the two macros,
so no VDD strap crosses the channel's rows, and its top rows are again fed by
M5 straps from the last M8 strap. The map shows the west arm, which carried
most of the drop, now as low as the east arm.

.. figure:: static_drop_run7.png

   VDD drop of run 7, blue at 0 and red at 7 mV, macros outlined, worst pin
   crossed

.. figure:: static_drop_release10.png

   VDD drop of release 1.0, same scale

.. figure:: static_drop_grid.png

   VDD drop with the M5 fix, same scale

5 Open and not checked
======================

The electrical check failed on four pins, each the output of a BUFx2 hold
buffer that the ECO stage put at the driver of an index SRAM write-data net
to all eight banks.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 555 s
           fail slew/func/SS: 4 pins over; worst hold11302/Y 0.3855 ns
           (at most 0.32), hold11272/Y 0.3854 ns (at most 0.32)

The new routes left 2.1 ps of hold at SS in the func mode before the ECO
stage, against 31.1 ps in release 1.0. The stage's hold repair ran for the
same ten scan links as in release 1.0, but also padded the ends that met its
2 ps margin only narrowly, and added 923 buffers instead of 153. The stage
repairs hold last and does not look at slew again. In a scratch copy of the
flow, ``repair_design`` after the hold repair left the stage with no slew
violator, and the sign-off command's slack, electrical and routing checks
then passed on that layout, with the same worst slack (+13.3 ps setup at SS,
+9.4 ps hold at FF). That change
belongs to the ECO stage and is not part of this fix.

A rail under an M8 strap has no stack. The M8 straps lie half their width
below the rail that the grid script means them to cover, so each covers the
other net's rail beside it instead. Centred on their own rails in a scratch
copy, they gave 7,095 stacks and a routed layout with no router violation
(and five slew pins of the same ECO repair), but its drop was not measured,
and the change was not made.

Only the checks named in section 4 ran on the layout of the M5 fix. The DRC
deck ran on 94 of the die's 468 windows, as the check draws them. The drop
assumes ideal supplies on all 23 M9 straps of each net, as in release 1.0,
and rests on the SRAM power estimates of the requirement.

The maps and the figures of sections 2 and 4 were made as follows, with the
sign-off run's output folder, the final DEF and the three SRAM LEF files of
the platform.

.. code-block:: text

   scripts/ir_map.py --run RUN --def DEF --lef LEF ... --png MAP
   scripts/ir_map.py --run RUN --def DEF --at 39.096 167.130
