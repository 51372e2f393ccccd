.. ============================================================================
.. placement.rst : frozen outline, channel mouths and unit placement
.. ============================================================================

============================================
Run 8: channel mouths and where units land
============================================

1 Frozen outline
================

The floorplan now takes the core box, the notch and the die from the flow's
settings and stops when a netlist fills more than 63.4% of the L (plan section
7.1). Rebuilt from the frozen netlist at commit 9ddf703, the floorplan DEF was
byte for byte the one of run 7 (die, rows, macros and pins), at 62.55% L
utilization. A copy of the settings with the limit at 62.0% stopped the
floorplan with its own error, and the new ``frozen_outline`` item of the floorplan
check failed on a copy of the DEF whose die was 0.27 um taller.

2 Congestion at the codebook channels
=====================================

Global routing of run 7 left two M2 edges over the derated capacity, with free
tracks left, side by side above the channel between codebook SRAMs 2 and 3.
The congestion report names them as follows.

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_030814_ net:_038582_ net:_040082_ net:clknet_2_0__f__016911_ net:net748 ...
     comment: capacity:16 usage:17 congestion:1
     bbox = (76.9500, 56.4300) - (77.5200, 57.0000)

The nets there are crossbar outputs, each of which drives the same landing-word
bit in all five lanes, scan-enable buffers and clock nets. The placer puts the
five lanes' landing-word registers (2,560) in and just above the channels of
grid 0, beside the capture registers, so the crossbar's wires crowd M2 at the
channel mouths.

A partial blockage (50% density) over each mouth stopped placement at the
legality check, because 200 taps and row ends stand under it. Soft
blockages 20 um deep and 5 um wider than the channel on each side, over the
four channels between codebook pairs, were kept (commit e3a97c7). A variant 15
um deep and 3 um wider moved the hotspot above the bias SRAM (four edges) and
ended with -3.0 ps of hold at FF, and was dropped.

Placement is sensitive to small changes, so both layouts were run at three
placement seeds. The following table gives setup WNS at SS in ps (placed,
global route before repair, extracted after detailed routing) and the edges
over the derated capacity, split into those above the codebook row and those
at the weight SRAM's pins and the notch corner. Seed 1 is the flow's.

========  =====  ======  ======  =========  ==========  ================
Layout    Seed   Placed  Global  Extracted  Hold at FF  Edges (row/SRAM)
========  =====  ======  ======  =========  ==========  ================
run 7     1      +6.8    +10.0   +10.6      +11.8       2 / 0
run 7     2      +3.5    +9.5    +9.5       +4.2        5 / 0
run 7     3      +5.2    +7.8    +2.3       +10.6       0 / 4
blockage  1      +6.9    -3.7    +8.6       +10.6       0 / 1
blockage  2      +7.6    +9.8    +6.2       +5.0        0 / 0
blockage  3      +5.7    +9.1    +9.8       +6.6        0 / 9
========  =====  ======  ======  =========  ==========  ================

The blockages cleared every edge above the codebook row at all three seeds.
The edges that remain sit at the weight SRAM's west pins and at the request
pins by the notch corner. They vary from 0 to 9 with the seed, always with
free tracks left, and were left alone. The flow's seed loses 13.7 ps at global
route before repair (one endpoint at -3.7 ps, which repair recovers) and
2.0 ps after detailed routing. At seeds 2 and 3 global-route slack gained 0.3
and 1.3 ps, and extracted slack moved by -3.3 and +7.5 ps. No run had an edge
short of real tracks, and every detailed routing that ran ended with no
violation.

3 Where the units land
======================

``make unit-map`` (new) draws the units on the final layout and writes each
unit's boxes and centre. Plan section 7.2 holds the picture and the table of
this run. The following table compares centres (x, y in um) of run 7 and
run 8.

================  ==========  ==========
Unit              Run 7       Run 8
================  ==========  ==========
lane 0            80, 87      56, 76
lane 1            110, 97     103, 87
lane 2            53, 81      76, 85
lane 3            153, 66     132, 93
lane 4            188, 62     191, 62
index fetch       62, 121     65, 118
bank arbiter      77, 54      91, 54
codebook fetch    116, 31     127, 30
scheduler         73, 90      73, 92
address unit      192, 71     196, 86
return buffer     115, 96     171, 84
weight sequencer  118, 93     107, 97
fill crossing     11, 87      9, 91
config decoder    26, 85      27, 95
================  ==========  ==========

Lane 3 moved from the east arm to the elbow, the return buffer to the notch's
inner corner. Two guides were tried on top of the blockages at seed 1 and
judged at placement and global route.

=========================  ======  ======  ==================
Guide                      Placed  Global  Edges over derated
=========================  ======  ======  ==================
none (run 8)               +6.9    -3.7    1
arms in 16 um boxes        +0.1    +7.0    20
lanes 3 and 4 fenced east  -296.0  failed  not routed
=========================  ======  ======  ==================

The arm boxes put arm 1's wires through the notch corner, where the edges
gathered. The lane fence held only the lanes' registers, since the other cells
carry no module name, and global routing stopped on congestion, with 8,655
nets to cross into the east arm against 4,986 tracks. Both were
dropped, and plan section 7.2 now records the placement with its reasons.

4 Checks
========

The floorplan check passed on the placed layout (63.41% L utilization) and on
the final one (65.11%). The flow's report check passed with +8.6 ps of setup
at SS and +10.6 ps of hold at FF. On the final layout of commit e3a97c7 the
sign-off command's placement and routing checks passed.

.. code-block:: text

   signoff run signoff/ntd.toml --only placement,routing -j 4 --out build/signoff/place_check
   PASS  placement    4 of 4 items passed, 32 s
   PASS  routing      6 of 6 items passed, 341 s
   SIGNOFF PARTIAL ntd (not signed off): 2 passed; not run: lock, design, ...

The project's own checks of the final layout passed as given in the following
table.

==========================  =================================================
Check                       Result
==========================  =================================================
scan shift simulation       8 chains flushed, 15,737 of 15,737 flip-flops
SLVT share                  16.13% of cells, limit 32%
repair buffers              115.2 um\ :sup:`2`, 0.98% of cell area, limit 5%
clock-tree slew             53.4 ps worst (func and shift, SS), limit 60 ps
==========================  =================================================

The rest of sign-off (slack on extracted parasitics, DRC, LVS, IR drop and the
others) was not run on this layout, and neither was the four-state simulation.
The README's picture and targets table still show run 7.
