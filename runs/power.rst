.. ============================================================================
.. power.rst : standard-cell power on the sustained window
.. ============================================================================

========================================================
Runs 25 to 30: standard-cell power of sustained decoding
========================================================

1 Measure
=========

Release 1.2's power check averaged the whole workload run, 2,934 ns at
1.47 GHz, of which the first 1,712 ns are reset and 972 beats of
configuration load with idle lanes. Both sign-off configurations now count
activity from the last configuration fill beat to the last result (1711.561
to 2933.860 ns at 680 ps, 1607.811 to 2733.429 ns at 625 ps, ``make
power-window``), and ``signoff/ntd_whole_run.toml`` and
``ntd_1g6_whole_run.toml`` keep the whole-run figure (``make
power-whole-run``).

Run 25 measured release 1.2's layout (commit a6bd42b, the build of run 23) on
the window with ``--only power,ir`` at both grades. The split by kind comes
from ``make power-report``, which reads sign-off's per-instance power and
walks the clock network in the DEF. It is given in the following table in mW
at TT, beside the whole run of run 23.

=============================  ===========  ===========  ===========  ===========
Kind                           Whole run,   Window,      Whole run,   Window,
                               1.47 GHz     1.47 GHz     1.6 GHz      1.6 GHz
=============================  ===========  ===========  ===========  ===========
tree buffers above the gates   2.498        2.498        2.703        2.703
gated tree buffers             2.858        5.546        3.070        6.018
clock gates                    0.352        0.427        0.380        0.463
registers                      7.835        15.964       8.415        17.329
hold buffers                   0.141        0.070        0.151        0.076
port buffers                   0.041        0.049        0.043        0.053
repair buffers                 1.312        2.196        1.407        2.383
other logic                    5.956        13.654       6.386        14.819
standard cells                 20.993       40.405       22.556       43.844
SRAMs from Liberty             12.157       23.872       12.879       25.724
SRAM estimates                 16.900       16.900       18.490       18.490
total                          50.050       81.178       53.925       88.058
leakage, in the rows above     2.591        2.560        2.592        2.560
=============================  ===========  ===========  ===========  ===========

On the window the five lanes take 27.96 of the 40.41 mW of standard cells.
The gates of the lanes' product, compress, capture and weight registers are
open in 90.1% of the window's cycles, and the registers keep their value on 51
to 66% of those edges, near the half that new data gives, so they load only
when their stage holds valid data. Most of the registers' power is internal
(13.36 of 15.96 mW), which the clock edges that reach them set. The level above the gates toggles in every cycle
and takes 2.50 mW. Leakage is 2.56 mW, 2.32 mW of it in the SRAMs. The static
drop on the window is 0.99% of ``VDD`` and 1.07% of ``VSS`` at 1.47 GHz, both
at the bias SRAM, whose power is the specification's estimate.

2 Attempts
==========

Each attempt was judged by the sign-off power check on the window against run
25. The target is 8% below it at each grade, 37.173 mW at 1.47 GHz and
40.336 mW at 1.6 GHz.

2.1 Level above the gates
-------------------------

Run 26 raised the clock tree's leaf slew aim from 36 to 46 ps, so that the
leaves serve more registers. The tree lost 149 buffers of ``clk_core`` and 20
of ``clk_fill``, and hold buffers fell from 1,478 to 1,275, but the standard
cells fell by only 0.115 mW (0.29%) at 1.47 GHz, and the flow's WNS at 625 ps
by 3.9 ps to 8.0 ps. Clock power is mostly the switching of wires and clock
pins, which fewer buffers do not change. Not kept.

Run 27 built the branches behind the 257 core-clock gates first, padded each
branch under the 90th percentile of their delays (147.2 ps) with SLVT
``BUFx2`` cells between the gate and its branch, and then built the tree above
the gates with the branches fixed (design plan, section 9.6). It took 1,226
buffers. The level above the gates fell by 64 buffers and 0.32 mW, but the
gated branches rose by 4.5 mW, insertion at SS rose from 302 to 400 ps, hold
buffers rose to 2,777, and ``clk_fill``'s skew reached 120 ps, because the
tree builder does not balance branches that it built apart. The standard cells
rose by 4.368 mW (10.8%). Not kept. With ``-clone_clock_gates`` in place of
``-no_gate_clones`` the tree builder made no copy of a gate, and the clock
tree stage's database was the same byte for byte.

2.2 Operand enable
------------------

The gate duties of the power report and a count of the workload run showed
one gate that opens without need: the lane's operand gate, open in 22.5% of
the window's cycles, with 60.3% of those loads keeping every register's value.
Output rows 1 to 3 of a slot reloaded the digits that row 0 had loaded. The
enable now leaves those rows out (commit 89bc103), and the gate is open in
9.0% of the cycles with 0.5% of its loads keeping their value. Every other
gate's counts are unchanged. The estimate from the gate's registers and
subtree is 0.33 mW at 1.47 GHz. Control gates whose enable is only the stall
were open in every cycle, but narrowing them to busy cycles would save at most
0.13 mW each for the lane and the interpolator (five of each), and was not
done.

2.3 Threshold recovery
----------------------

Run 28 added a recovery stage on the routed database, which takes cells that
repair made SLVT or LVT back one step where the setup slack at SS and 625 ps
keeps 10 ps (design plan, section 9.4). A first version swapped whole rounds
at slack steps of 80, 50 and 30 ps, kept 13,591 steps, and lowered the
standard cells by 0.575 mW (1.42%) at 1.47 GHz. Run 29 took the rounds in
chunks of 500 cells, most slack first, and added a 20 ps step. It kept 19,679
steps, SLVT function cells fell from 16,085 to 8,575 and LVT from 13,456 to
8,797, and the standard cells came to 39.423 mW at 1.47 GHz (-0.982 mW,
-2.43%) and 42.786 mW at 1.6 GHz (-1.058 mW, -2.41%) on the window, and to
20.482 and 22.015 mW over the whole run (-2.43% and -2.40%). Registers fell by
0.388 mW and other logic by 0.499 mW at 1.47 GHz, leakage by 0.098 mW. Its
full sign-off at 1.6 GHz passed every check but the record, whose power
figure the window had changed, with +6.8 ps of setup at SS on an SRAM address
path that the flow read at 9.5 ps, and +6.9 ps of hold at FF. The SLVT share
fell from 23.4% to 12.5%.

3 Release layout
================

Run 30 (commit 0f80eb3) joined the operand enable and the recovery stage, at 8
threads, and the sign-off ran with ``--record`` at both grades. The new RTL
gave a new synthesis netlist (62,526 cells against 61,621) and placement, and
the tree builder built a different level above the gates: 108 buffers in at
most 13 levels against 215 in 14, with ``clk_core`` insertion at SS of 272 ps
against 302 ps. The ECO stage ended at 8.9 ps at 625 ps, under the 10 ps
margin, so the recovery kept that slack instead (17,750 steps, 8.4 ps after
it). The figures by kind are given in the following table in mW, on the
window, with release 1.2 (run 25) beside them.

=============================  ===========  ===========  ===========  ===========
Kind                           Release 1.2  Run 30       Release 1.2  Run 30
                               1.47 GHz     1.47 GHz     1.6 GHz      1.6 GHz
=============================  ===========  ===========  ===========  ===========
tree buffers above the gates   2.498        1.923        2.703        2.082
gated tree buffers             5.546        5.272        6.018        5.721
clock gates                    0.427        0.437        0.463        0.474
registers                      15.964       15.425       17.329       16.747
hold buffers                   0.070        0.028        0.076        0.030
port buffers                   0.049        0.049        0.053        0.053
repair buffers                 2.196        1.996        2.383        2.167
other logic                    13.654       13.116       14.819       14.238
standard cells                 40.405       38.246       43.844       41.512
change                                      -5.34%                    -5.32%
leakage of standard cells      0.240        0.131        0.240        0.131
=============================  ===========  ===========  ===========  ===========

Over the whole run the standard cells came to 19.614 mW at 1.47 GHz and
21.081 mW at 1.6 GHz, 6.6% and 6.5% below release 1.2 (``make
power-whole-run``). Of the 2.159 mW at 1.47 GHz on the window, the recovery
gave 0.982 mW on release 1.2's
layout (run 29), and the new netlist with the operand enable the remaining
1.178 mW, of which the level above the gates 0.575 mW, hold buffers 0.042 mW
(843 against 1,478) and the operand gate about 0.33 mW by its measured duty.
The second part rests on a new placement and tree, not on the RTL change
alone, and would not repeat on another netlist. Leakage of the whole block
fell from 2.560 to 2.451 mW.

The sign-off of run 30 gave SIGNOFF PASS at both grades, with +63.5 ps of
setup at SS at 1.47 GHz and +8.5 ps at 1.6 GHz (the configuration
decoder's address to the weight SRAM), and +5.7 ps of hold at FF. ``make
checks`` passed on the same layout. The spares came to 87 groups against 88,
because the rule places them by the registers, and every register lies within
17.6 um of a group against the plan's 24 um.

4 What limits it
================

The 8% target is missed at both grades by 1.07 and 1.18 mW. The lanes'
datapath loads valid data in 90% of the window's cycles, and its registers,
logic and gated tree take about 70% of the standard cells' power. Their gates
already follow the valid data, and the registers keep their value on about
the share that new data gives, so no enable narrows further without changing
what the lane computes. The remaining levers are of the layout: the level
above the gates (1.92 mW), which takes its delay from the spread of the
branches behind the gates, and the clock tree cells, all SLVT for the 625 ps
grade (3.2 mW of internal power), whose LVT flavour was not tried. The target
stands in ``signoff/pending`` with these figures.

5 Smaller findings
==================

The worst product path of run 23 started at an RVT ``SDFHx1`` with 128.1 ps
from clock to output against the 100 ps of the product path's stage budget
(record "Closing the 1.6 GHz grade", section 4). Its load is the cause: the
digit register drives nine Booth select cells and the next register's scan
input, 6.7 fF with 1.6 fF of wire. In run 30 the worst product path (lane 3,
``digits_q[111]`` to ``product_q[158]``) starts at the same kind of register
with 125.6 ps and meets by 11.4 ps on the flow's extraction. The budget that
holds gives a loaded digit register 130 ps and the carry-save and carry
stages together 330 ps, as measured, for 5 ps less slack than the old budget.

The VDD drop peak of release 1.2 in the pin channel between index SRAMs 4 and
5 sat at a clock leaf buffer. On the window, release 1.2 read 5.71 mV there
(``clkbuf_leaf_82_clk_core``, x 65.7, y 167.1 um) and run 30 reads 3.17 mV
(``clkbuf_leaf_46_clk_core``, x 65.7, y 168.2 um). The worst ``VDD`` node of
both on the window is the bias SRAM (6.95 mV), and the worst standard-cell
node of run 30 is a clock leaf buffer and a lane 4 digit register in the west
arm (5.67 mV, x 65.6, y 133.7 um).

The flow's error ID FLW-0030 stood in ``pdn.tcl`` and ``spares.tcl``, and 10
and 11 in ``scan_swap.tcl`` and ``abstract_lef.tcl``. The grid's error is now
34 and the abstract's 40 and 41. The route stage deletes both congestion
reports before global routing and fails if one is missing afterwards. On run
30 they give 36 and 27 overflowed gcell edges. Of the 27 after repair, 21 lie
one to three tracks over the capacity that the report gives and 6 have tracks
free. Release 1.2's README said that all 29 of its edges had tracks free, but
its report shows 17 of them one track over. The worst-path record took
another reference register than sign-off for the port budgets and read the
request port 1.4 ps better. With ``WORST_SIGNOFF`` it takes sign-off's, and
on run 30 reads ``req_valid`` at +16.5 ps at 625 ps.

6 Not done
==========

The whole-run power of runs 26 to 28 was not measured, nor the power at
1.6 GHz of runs 26 to 28. The operand gate's
0.33 mW is an estimate from its measured duty and the power of its registers
and subtree in release 1.2, not a power run of that change alone. The clock
tree was not clustered by data flow (the level above the gates and the
branches stay as the tree builder builds them), and the LVT tree was not
tried.
