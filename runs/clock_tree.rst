.. ============================================================================
.. clock_tree.rst : clock trees built for the slew limit at SS
.. ============================================================================

===========================================
Clock trees built for the slew limit at SS
===========================================

1 Cause
=======

The signed-off layout of commit 3445458 built its trees with a skew limit and
no other setting. The tree builder chose RVT buffers from BUFx2 to BUFx24,
routed the trunk on M4 to M7 under its own rule on half of the levels, and
aimed the leaves at 46.2 ps. The worst slew over every pin of the clock network
was 54.5 ps at SS against the 60 ps limit, which left 5.5 ps.

The fifteen worst pins, read from the final layout with its extracted
parasitics, fell into three groups.

- Trunk nets of the codebook landing branches. Each lane's landing gate clocks
  584 registers along the whole codebook row. Its first buffer, a BUFx16f,
  drove four buffers spread over 104 x 34 um with no rule, and reached
  54.5 ps at its loads.
- Leaf nets into clock gates. A BUFx8 drove eight ``ICGx1`` clock pins of
  2.0 fF each and reached 51.8 ps.
- Upper trunk nets of the main tree, where a BUFx24 drove 25 loads over
  43 x 51 um and reached 50.7 ps.

2 Fix
=====

Each setting was tried through detailed routing and extraction. A trial adds
its change to the one before, unless the table names another. The trunk layers
of trial 6 are also a setting of the placement stage, so trials 6 to 10 start
from a placement made again with them. The figures of this table come from the
flow's own extraction.

=====  ===========================================  ==========  ==========  =========  ========
Trial  Change                                       Slew SS     Setup SS    Hold FF    Hold
                                                    core (ps)   WNS (ps)    WNS (ps)   buffers
=====  ===========================================  ==========  ==========  =========  ========
--     signed-off layout                            54.5        +10.6       +11.8      2,719
1      LVT buffers BUFx4 to BUFx24, BUFx24 root     55.6        +11.9       +6.1       2,037
2      own trunk rule, double width and spacing     55.0        +10.7       +8.2       1,854
3      buffers up to BUFx12 only                    55.9        +6.8        +11.1      1,926
4      BUFx12 root                                  53.4        +12.7       +5.5       1,669
5      leaf slew aim 36 ps                          52.2        +8.8        +4.5       1,310
6      trunk on M5 to M7, wire estimate M6 and M5   51.4        +6.8        +6.3       1,260
7      at most 40 um between tree cells             44.7        +2.7        +10.6      1,601
8      at most 60 um between tree cells             50.6        +11.4       +6.3       1,594
9      as 8, leaves of 24 sinks within 20 um        50.1        +4.6        +9.0       1,227
10     as 7, buffers up to BUFx24 again             42.4        +13.5       +9.3       1,511
=====  ===========================================  ==========  ==========  =========  ========

The root cell also heads every gated branch. In trials 1 to 3 a BUFx24 there,
with 2.3 fF of input, made the ``ICGx1`` output the worst pin at 55 to 56 ps,
and the BUFx12 of trial 4 moved the worst pin elsewhere. The trunk rule and
layers alone gained little, which points to the load on each trunk driver
rather than the wire's resistance. The limit of 40 um
between tree cells split the 150 um landing branches and the wide upper trunk
nets, and gave the largest step. Trial 7 left only 2.7 ps of setup, on a path
inside the address unit, and trial 10 took back the larger buffers for the
trunk with the same 40 um limit.

Trials 11 and 12 each took one setting of trial 10 back, on a copy of its
build folder. They are compared in the following table.

=====  ==============================================  ========  =========  ========  ========  ========
Trial  Change from trial 10                            Slew SS   Insertion  Setup SS  Hold FF   Hold
                                                       (ps)      SS (ps)    (ps)      (ps)      buffers
=====  ==============================================  ========  =========  ========  ========  ========
10     none                                            42.4      374.8      +13.5     +9.3      1,511
11     the builder's own rule in place of the trunk    42.4      372.1      +11.5     +9.5      1,982
       rule
12     trunk on M4 to M7, with the platform's clock    43.0      426.1      +12.7     +4.3      1,561
       wire estimate of 51 ohm/um
=====  ==============================================  ========  =========  ========  ========  ========

With at most 40 um between tree cells the trunk rule no longer moves the worst
slew. The trunk layers and the wire estimate together saved 51 ps of insertion
delay at SS and 5 ps of skew (22.6 against 27.8 ps).

Trial 10 is the flow of commit 5f785d1. Its settings stand in the layout
settings, section Clock tree and repair, and in the plan, section Clock
distribution. The routed trunk carries the rule on 656 nets.

3 Result
========

The following table compares the signed-off layout with that of commit
5f785d1. Both were built with four threads, and the flow at four threads
rebuilt the signed-off layout exactly, with the same slack and cell counts. The
arrival rows come from the flow's final clock report at SS and FF. The insertion
delay is the mean arrival at the register clock pins, the global skew their
spread, and a port-register row the largest distance of such a register from
the mean.

=============================================  ==============  ==============
Figure                                         3445458         5f785d1
=============================================  ==============  ==============
clk_core insertion delay, SS / FF (ps)         383.3 / 208.0   374.8 / 218.6
clk_fill insertion delay, SS / FF (ps)         238.1 / 131.0   225.4 / 130.0
clk_core global skew, SS / FF (ps)             26.2 / 19.8     22.6 / 17.8
clk_fill global skew, SS / FF (ps)             6.9 / 5.9       7.1 / 7.4
request and return port registers (ps)         8.4 / 7.6       4.4 / 6.2
fill port registers (ps)                       5.1 / 3.2       3.3 / 5.0
clock slew, func, SS, clk_core (ps)            54.5            42.3
clock slew, func, SS, clk_fill (ps)            47.7            39.7
clock slew, func, FF, clk_core (ps)            39.5            26.2
clock slew, func, FF, clk_fill (ps)            28.8            21.7
clock slew, shift, SS / FF, clk_core (ps)      54.5 / 39.5     42.3 / 26.2
clock slew, shift, SS / FF, clk_fill (ps)      47.7 / 28.8     39.7 / 21.7
setup WNS at SS, flow's extraction (ps)        +10.6           +13.5
hold WNS at FF, flow's extraction (ps)         +11.8           +9.3
hold buffers                                   2,719           1,511
clock-tree buffers, clk_core / clk_fill        1,437 / 130     1,447 / 127
=============================================  ==============  ==============

The clock-slew rows come from the project's clock-slew check on each final
layout with its extracted SPEF (``make check-clock-slew``), which passed all
twelve mode, corner and clock cases on both. The flow's own report agrees with
it within 0.1 ps. The worst pin at SS is now the input of the first buffer
behind a codebook SRAM's clock gate, which leaves 17.7 ps under the limit.

Sign-off's slack, clocks and electrical checks ran on the new layout
(``signoff run signoff/ntd.toml --only slack -j 4``, then ``--only
clocks,electrical``), and all three passed. The following table compares their
figures with those of the whole sign-off run on the signed-off layout.

=============================================  ==============  ==============
Sign-off figure                                3445458         5f785d1
=============================================  ==============  ==============
setup slack, func at SS (ps)                   +15.1           +17.3
hold slack, FF, both modes (ps)                +11.4           +9.0
hold slack, func at SS (ps)                    +32.2           +40.4
clk_core mean arrival, SS (ps)                 386.5           375.5
clock skew (ps)                                25.1            17.7
port-register skew, worst (ps)                 8.3             6.6
clock-pin slew at TT (ps)                      31.8            25.4
=============================================  ==============  ==============

Its clocks check holds the port registers to 34 ps, and found the worst at
6.6 ps (clk_core at FF). The project's floorplan, threshold, repair-buffer,
scan-shift and flow-report checks passed on the new layout, at 64.8% L
utilization against 65.1% before.

4 Open
======

Global routing of the new layout ended with four gcell edges over the derated
capacity, against two before, all with free tracks left, and detailed routing
ended with no violation. The insertion delay at SS fell by only 8.5 ps. The LVT
cells took the path depth of clk_core from 9 to 11 levels down to 7 to 8, and
the 40 um limit took it to 12 to 14. Measuring the clock-network slew adds
about a minute to each of the clock tree and final stages.

The equivalence check proved the final netlist of the new layout equal to the
RTL (``make equiv``). No whole sign-off run was made on it, so the sign-off
figures of the README's table still stand for the signed-off layout.

5 On the joined layout
======================

In the joined layout of run 11 (8 threads, with the placement blockages, hold
margins, ECO stage and scan-port timing), the trunk rule also covered each
clock gate's output, and the ICGx1 of the weight SRAM's pin-data registers
then gave the head buffer of its branch 54.8 ps at SS. Commit 049214e keeps a
gate's output on the default rule (243 nets), and the same pin then read 45.3
ps. The final layout of run 11 gives the following figures, from the final
stage's clock report and the project's clock-slew check.

=============================================  ==============  ==============
Figure                                         SS              FF
=============================================  ==============  ==============
clk_core insertion, mean (ps)                  391.4           231.1
clk_core spread of arrivals (ps)               24.6            19.3
clk_core port registers from the mean (ps)     9.7             9.5
clk_fill insertion, mean (ps)                  248.0           146.8
clk_fill spread of arrivals (ps)               5.7             7.1
worst clock-pin slew, clk_core, func/shift     49.4 / 49.4     39.9 / 39.9
worst clock-pin slew, clk_fill, func/shift     34.8 / 34.8     19.4 / 19.4
=============================================  ==============  ==============

The worst clock-pin slew of clk_core lies at the clock pin of a hidden-layer
clock gate in lane 1 at both corners, against 42.3 ps on the branch of run 9,
so the tree keeps 10.6 ps of the 60 ps limit at SS. The sign-off command's
clocks check gave 7.6 ps of port-register skew at SS and 22.7 ps of clock skew.


6 SLVT tree for the 1.6 GHz grade
=================================

For the 625 ps of the 1.6 GHz grade the tree is built of SLVT buffers from
BUFx4 to BUFx24, with an SLVT BUFx12 at the root and SLVT ``ICGx1`` gates,
and the trunk rule covers M5 and M7 only (record "Closing the 1.6 GHz grade",
and record "Global-route edges over the derated capacity"). The final layouts
of release 1.1 (run 18) and of run 23 give the following figures, from the
final stage's clock report and, for the 20 worst setup paths at SS at
625 ps, from ``make clock-paths`` on each layout's extracted SPEF.

=============================================  ==============  ==============
Figure                                         release 1.1     run 23
=============================================  ==============  ==============
clk_core insertion at SS, mean (ps)            387.2           302.1
clk_core insertion at FF, mean (ps)            227.5           193.2
clk_core spread of arrivals at SS (ps)         24.6            23.5
clk_core port registers from the mean, SS      8.8             10.4
worst clock-network slew at SS, clk_core       43.5            46.0
worst clock-network slew at SS, clk_fill       32.6            43.8
tree buffers, clk_core and clk_fill            1,563 and 138   1,520 and 129
20 worst paths, shared latency (ps)            223.5           170.5
20 worst paths, divergent launch (ps)          193.6           156.3
20 worst paths, divergent capture (ps)         163.2           131.7
20 worst paths, pessimism removed (ps)         28.9            21.9
20 worst paths, skew lost (ps)                 30.4            24.6
20 worst paths, skew without derates (ps)      20.6            16.2
=============================================  ==============  ==============

The insertion delay fell by 85 ps at SS, and with it the derate on the part
that two registers do not share. The worst paths still part above their
clock gates, since each gate heads the tree of its own registers, so the
shared latency is less than two thirds of the insertion. The clock-network
slew rose by 2.5 ps on clk_core and 11.2 ps on clk_fill, and keeps 14 ps of
the 60 ps limit at SS.
