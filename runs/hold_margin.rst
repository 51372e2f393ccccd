.. ============================================================================
.. hold_margin.rst : hold margins of the layout stages
.. ============================================================================

==========================
Hold margins of the stages
==========================

1 Cause
=======

The signed-off layout of runs 6 and 7 carried 2,719 hold buffers. Hold was
repaired with a 10 ps margin on placement estimates in the clock tree stage
(about 1,000 buffers) and again on global routes in the route stage (1,695
buffers), on top of the 8 ps hold uncertainty. The margin had not been derived
from anything. The route stage's log shows that its 1,695 buffers served only
30 ends that failed the margin.

.. code-block:: text

   [INFO RSZ-0046] Found 30 endpoints with hold violations.
       0 |       0 |       0 |   +0.0% |  -0.790 |  -0.790 | u_index_fetch.g_bank\[5\]...wd_in[4]
   final |     363 |    1695 |   +0.6% |  12.635 |   0.000 | g_lane\[1\]...landing_word_q\[27\]$_DFF_P_/SI

The repair also pads ends that meet a margin of zero or more only narrowly.
With the global-route margin at 2, 4, 5 and 10 ps it added 984, 939, 929 and
1,695 buffers, and each time the least hold at FF on global routes came out
between 11.4 and 12.6 ps. Only a margin just under zero (-0.01 ps) stops that
padding. It then added 241 buffers and left 9.0 ps.

2 Measurement
=============

The route stage of the signed-off flow was run once more from the same clock
tree database, in a scratch copy that wrote the hold slack of every endpoint
at SS and FF (the functional SDC, ``scan_en`` left free as in the stage) three
times on the same netlist: on placement estimates and on global routes after
the global-route repair, and on extracted wires after detailed routing. The
32,690 endpoints were put in classes by the pin that ends the path.

=====================  ======  ===================================================
Class                  Ends    Endpoint pins
=====================  ======  ===================================================
SRAM inputs            1,090   ``wd_in``, ``addr_in``, ``we_in`` of the 18 macros
register to register   15,355  ``D`` of flip-flops not fed from a port
clock-gate enables     264     ``ENA`` of clock gates not fed from a port
scan links             15,729  ``SI`` of the scan flip-flops
port paths             252     registers and gates fed from an input port, and
                               the 43 output ports
=====================  ======  ===================================================

The following table gives the error at FF, extracted slack less estimated
slack, so that a negative value is hold lost on extracted wires. The mean and
the first percentile (1%) take every end of the class, and the near column
the worst of the ends whose estimate was under 20 ps, which are those that a
margin can leave close to zero.

=====================  =======  =======  =======  =========  =========  =========
Class                  Global   Global   Global   Placement  Placement  Placement
                       mean     1%       near     mean       1%         near
=====================  =======  =======  =======  =========  =========  =========
SRAM inputs            -3.7     -30.7    -2.3     -23.4      -94.1      none
register to register   +0.9     -9.8     -3.8     -0.6       -15.1      -3.1
clock-gate enables     -1.8     -9.1     none     -3.4       -22.6      none
scan links             -0.1     -3.1     -3.8     0.0        -4.7       -3.1
port paths             +1.7     -9.7     +1.4     -0.7       -14.7      -0.3
=====================  =======  =======  =======  =========  =========  =========

Figures are in ps. The large losses belong to ends with much slack. On global
routes the worst loss was 2.3 ps (SRAM) and 3.8 ps (register, scan) below
20 ps of estimated slack, 12.1 ps between 20 and 30 ps, 25.5 ps between 30 and
50 ps and 37.8 ps above, all at SRAM inputs. An end above 20 ps on global
routes therefore keeps at least 4.5 ps. Placement estimates put the SRAM
inputs 23 ps too high on average and up to 147 ps, so those ends are judged
on global routes only. At SS every end kept over 31 ps on extracted wires,
and the largest loss (54 ps) was at an end with more slack than that.

The flow's extraction and sign-off's differ as well. On the layout of this run
the flow's ECO report read hold of +4.4 ps at FF and +19.3 / +30.1 ps at SS
(func / shift), and sign-off +3.6, +18.0 and +28.7 ps, so the flow reads up to
0.8 ps high at FF and 1.4 ps at SS.

3 Margins
=========

The layout tool takes one hold margin for all ends in a call, so there are no
margins by class. The classes differ by under 2 ps near the margin, and each
stage takes the worst of them.

==================  ========  =====================================================
Stage               Margin    Reason
==================  ========  =====================================================
clock tree          7 ps      routed margin 2 ps, worst near-margin loss of either
                              estimate 3.8 ps, flow against sign-off at FF 0.8 ps
global routes       -0.01 ps  ends that fail only, because the slack that the
                              clock tree stage keeps covers the loss to extracted
                              wires, and padding cost 1,000 to 1,700 buffers
ECO, extracted      2 ps      flow against sign-off up to 1.4 ps
==================  ========  =====================================================

Scratch runs from the signed-off placement, all with -0.01 ps on global routes
and 2 ps in the ECO stage, set the clock tree margin against the others. The
following table gives hold buffers by stage and the least hold at FF of the
flow's extraction before the ECO stage.

============  ==========  ============  ======  ========  ================
Clock tree    Tree stage  Global stage  ECO     All       Hold at FF
============  ==========  ============  ======  ========  ================
-0.01 ps      758         2             751     1,511     +1.4 ps
3 ps          802         238           684     1,721     -0.5 ps
5 ps          1,014       222           0       1,234     +4.8 ps
7 ps          1,022       9             0       1,031     +4.0 ps
10 ps         1,001       264           0       1,265     +5.4 ps
============  ==========  ============  ======  ========  ================

Below 5 ps the ECO stage had to repair, and its own padding added about 700
buffers. The counts also move by a few hundred from run to run, so 7 ps, as
derived, is kept.

4 Result
========

Commit ddcb9ae sets the margins in the layout settings. The flow ran with
``make flow THREADS=4`` and ``make gds views THREADS=4``, and ``signoff run signoff/ntd.toml --only
slack -j 4`` passed on its final layout (39 of 39 items). The following table
compares it with the signed-off layout of run 7. Hold buffers are counted by
instance name, and sorted by the pin that their chain of buffers ends at.
Leakage is that of ``report_power`` at SS.

=====================================  ==============  ==============
Figure                                 Run 7           Commit ddcb9ae
=====================================  ==============  ==============
hold buffers                           2,719           1,031
from the clock tree stage              about 1,001     1,022
from the route stage                   1,718           9
from the ECO stage                     none            0
ending at data inputs                  2,371           874
ending at SRAM inputs                  249             110
ending at scan inputs                  96              46
ending at more than one kind           3               1
hold buffer area (um2)                 217.9           87.4
hold buffer leakage at SS (uW)         3.33            1.44
leakage at SS, whole block (mW)        3.08            3.12
SLVT share of cells                    17.2%           18.6%
standard-cell area (um2)               11,812          11,694
L utilization, final layout            65.1%           64.8%
setup WNS at SS, sign-off              +15.1 ps        +15.0 ps
hold WNS at SS, func / shift           +32.2 / +32.2   +18.0 / +28.7
hold WNS at FF, func / shift           +11.4 / +11.4   +3.6 / +3.6
=====================================  ==============  ==============

The block's leakage rose by 0.04 mW although the hold buffers lost 1.9 uW,
with 683 more SLVT cells from the repairs of the stages that ran again. Hold at FF
now has 3.6 ps beyond the 8 ps uncertainty, against 11.4 ps before.

5 Not checked
=============

The whole sign-off did not run on this layout, and the flow did not run at 8
threads, where its results can differ. The scan shift simulation flushed all
eight chains of the new netlist. The project's floorplan check fails on the
final layout, not on the placed one: repair sized a chain inverter on chain 1
to ``CKINVDCx16_ASAP7_75t_SL``, which the check does not pass as a buffer, so
it counts chain 1 as 1,996 flip-flops and not ending at ``scan_out[1]``.
