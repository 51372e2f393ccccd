.. ============================================================================
.. integration.rst : placing, powering and timing the block in the GPU
.. ============================================================================

======================================
Ormskirk-NTD integration notes
======================================

1 Design
========

Ormskirk-NTD is a flat ASAP7 hard macro (top ``ntd``) with an L-shaped outline.
The texture filter unit of the shader core sits in the notch of the L, and the
request and return ports face it across the notch's horizontal edge. The block
runs ``clk_core`` at 1.47 GHz and ``clk_fill`` at 800 MHz, asynchronous to each
other, and has full scan in eight chains. The GPU carries twelve instances.

The figures in these notes are those of the final layout of commit 78860d5.
Each names the run or the report that gave it. The whole sign-off ran on this
layout with ``--record`` (the closure sign-off run, commit 78860d5) and failed
only its crossing check, on functional inputs that the shift mode bounds with
no clock. A configuration entry then listed them as static in that mode, and
the crossing check, run again alone, passed. The layout was not changed.
Figures through the SRAMs (timing, power and IR drop) are estimates, because
the macros have a typical view only.

``make handoff`` builds the views from the final database, checks them and
links them into ``build/ntd/handoff/`` with a file of SHA-256 sums. The views
are listed in the following table.

=====================  ==================================================================
File                   Contents
=====================  ==================================================================
``ntd.gds``            merged layout. The SRAMs are empty cells, because the kit ships
                       them without layout.
``ntd.lef``            abstract of the L, written by the project's own script
``ntd_slow.lib``       timing model at SS, 0.63 V, 100 C
``ntd_fast.lib``       timing model at FF
``ntd.v``              netlist without supply pins, for timing and simulation
``ntd_pg.v``           netlist with ``VDD`` and ``VSS`` on the module and on every cell,
                       for LVS and power checks
``ntd.spef``           extracted parasitics, as sign-off extracts them. The kit has one
                       set of extraction rules, so the file serves both corners.
``ntd_func.sdc``       constraints of the functional mode at 1.47 GHz, as written by the
                       timing tool
``ntd_shift.sdc``      constraints of the scan shift mode, as written by the timing tool,
                       with the bounds of one core period at 680 ps
``ntd_1g6_func.sdc``   constraints of the functional mode at 1.6 GHz (625 ps)
``ntd_1g6_shift.sdc``  constraints of the scan shift mode, bounds at 625 ps
=====================  ==================================================================

Both netlists leave out the filler cells, which hold no devices, and keep the
tap cells. They also hold the 88 groups of spare cells (instances
``spare_*``), whose inputs are tied low and whose outputs are open, for a
metal-only fix (design plan, section 7.5). The SDC files give every port budget as a plain delay against a
named register clock pin (``-reference_pin``), which the tool chose near the
mean clock arrival at both corners. They name no file of this machine.

2 Outline and placement
=======================

2.1 Outline
-----------

The die is the L polygon itself. Its corners, counterclockwise from the
origin, are given in the following table (micrometres, macro coordinates).

======  =========  =========  ======================================
Corner  x          y          Note
======  =========  =========  ======================================
1       0.000      0.000      origin, southwest corner
2       251.640    0.000      southeast corner
3       251.640    95.850     notch, east end of its horizontal edge
4       151.848    95.850     notch, inner corner
5       151.848    170.640    notch, north end of its vertical edge
6       0.000      170.640    northwest corner
======  =========  =========  ======================================

The bounding box is 251.640 x 170.640 um (42,939.8 um\ :sup:`2`). The notch is
99.792 x 74.790 um, from (151.848, 95.850) to (251.640, 170.640). The core
lies 1.08 um inside the die on the west and east edges and 2.16 um inside on
the south and north edges, so that the edge rails stay within the die.

2.2 Abstract
------------

The abstract gives ``SIZE 251.64 BY 170.64`` with ``ORIGIN 0 0``, so the
macro's origin is the southwest corner of the L. The technology LEF of the
ASAP7 kit has its ``OVERLAP`` layer commented out, so the abstract cannot draw
the L as an overlap polygon. The L is described by obstructions instead. Every
layer from the implants up to M9 is obstructed over the L alone (two
rectangles, less the lanes to the pins and the M9 straps), and no layer has
any shape in the notch. V9 and the Pad layer carry nothing. Tools that take the ``SIZE`` box as
the outline will see the texture filter unit overlapping the block, and that
overlap must be allowed for the notch.

Each signal pin keeps a lane free of obstructions on its own layer from the
pin to the edge it faces, one track wider than the pin on each side. The
notch pins stand 0.1 um inside the edge of the L, and the lane lets a wire of
the parent reach them. Where a wire of the block runs inside a lane beside
its pin, that piece is obstructed again. On release 1.1's abstract these
are seven pieces of ``ret_valid`` and ``_036341_`` at the M5 lanes near
x 154.6 and 163.5 um.

Each routing layer's obstructions carry a ``DESIGNRULEWIDTH`` that equals
the widest real shape of the layout within that layer's largest spacing of
a lane or of the outline. A parent's router spaces its wires from that width
instead of from the size of the obstruction. The following table gives the
widths.

==========  =====================  ==================================
Layer       Design-rule width      Widest real shape at an open part
==========  =====================  ==================================
M1 to M3    0.018 um               none within 0.018 um
M4          0.024 um               0.024 um (fill pins and their wires)
M5          0.024 um               0.024 um (notch and south pins)
M6, M7      0.032 um               none within 0.072 um
M8, M9      0.040 um               none within 0.040 um
==========  =====================  ==================================

``make check-abstract`` reads the abstract back into a fresh database beside
the final DEF and fails on any difference in size, pins or notch. It also
reads every wire, via, special wire, pin and cell shape of the final layout,
and fails where one lies in an open part of the L or where one within the
layer's largest spacing of an open part is wider than the abstract claims
(runs, hand-off views, and run record "Timing models and abstract checked in
a parent", section 6).

2.3 Orientation
---------------

The abstract allows R0, MX, MY and R180 (``SYMMETRY X Y``). Mirroring keeps
the M9 straps vertical and every pin on its edge of the L, but it moves the
notch, and the texture filter unit must move with it. R90 and R270 are not
allowed, because the straps would then run along M9's non-preferred direction.
Only R0 was timed.

The block must be placed so that its notch pins fall on the parent's M5
tracks (pitch 0.048 um, offset 0.012 um with the platform's tracks). At a
location of 10.000 um the pins stand 0.032 um off them. ``make check-parent``
places the abstract in each of the four orientations, with 98 buffers on row
sites in the notch, and routes 140 nets between them and the request and
return pins on M2 to M7 with OpenROAD's router. With the abstract of release
1.1 every orientation routed with no unrouted net and no router violation.
The abstract of release 1.0, whose obstructions carry no design-rule width,
gives no access point for the notch pins in any orientation (DRT-0073),
because the router holds each lane's 0.048 um to the 0.072 um spacing of wide
metal (run record "Timing models and abstract checked in a parent", section
6).

3 Pins
======

Signal pins are 0.024 um wide and 0.400 um deep, at a pitch of 0.192 um.
Pins on a horizontal edge use M5 and pins on the west edge use M4. The groups
are listed in the following table, with the span of their pin centres along
the edge and the pins' extent across it, from the abstract of the final
layout. The outline, pins and macros have been frozen since the RTL freeze,
and every position equals that of the layout of commit 3445458.

========================================  ==========  =====  ======================  ===================
Pins, in order along the edge             Edge        Layer  Position (um)           Faces
========================================  ==========  =====  ======================  ===================
``req_valid``, ``req_data[0..95]``,       notch,      M5     x 152.844 to 179.532,   texture filter unit
``req_ready``, ``ret_valid``,             horizontal         y 95.350 to 95.750
``ret_ready``, ``ret_data[0..39]``
``fill_tvalid``, ``fill_tready``,         west        M4     y 72.828 to 97.788,     fill fabric stop
``fill_tlast``, ``fill_tdata[0..127]``                       x 0.000 to 0.400
``clk_fill``, ``rst_fill_n``,             south       M5     x 22.524 to 23.100      clock and test
``scan_in[7]``, ``scan_out[7]``
``scan_in[0..2]``, ``scan_out[0..2]``     south       M5     x 79.980 to 80.940      test
``clk_core``, ``rst_core_n``,             south       M5     x 121.212 to 121.596    clock and test
``scan_en``
``scan_in[3..4]``, ``scan_out[3..4]``     south       M5     x 170.412 to 170.988    test
``scan_in[5..6]``, ``scan_out[5..6]``     south       M5     x 228.540 to 229.116    test
========================================  ==========  =====  ======================  ===================

Along the notch each pin is 0.192 um east of the one before it, in the order
of the table (``req_data[0]`` at x 153.036, ``ret_data[39]`` at x 179.532).
Along the west edge each pin is 0.192 um north of the one before it
(``fill_tdata[0]`` at y 73.404). A scan input and its output stand side by
side, the output 0.192 um east. South pins span y 0.000 to 0.400. The vertical
edge of the notch carries no pins. Request bits 14, 15, 29 to 31, 46, 47, 61 to
63 and 75 to 95 are read by nothing in the block (interface specification,
sections 3.1 and 5.1) and may be left unconnected.

Each signal pin meets exactly one cell of the block, a ``BUFx2_ASAP7_75t_SL``
within 5 um of the pin (design plan, section 7.4). An input pin loads only that
buffer's input and its wire, at most 1.44 fF at SS and FF, and an output pin
is driven only by that buffer. Each clock pin drives only the root buffer of
its tree, a ``BUFx12_ASAP7_75t_L`` at the pin. The unread request bits meet no
cell. The floorplan check of ``make checks`` holds these rules on the final
layout.

4 Supply
========

4.1 Straps
----------

The block's supply pins are its M9 straps, 1.600 um wide at a pitch of
10.880 um for each net. ``VSS`` starts at x 2.996 and ``VDD`` at x 8.436 (west
edges), so the two nets alternate 5.44 um apart. The straps are listed in the
following table.

=====  ======  ======================  ========================================
Net    Straps  West edges x (um)       Extent in y (um)
=====  ======  ======================  ========================================
VSS    14      2.996 to 144.436        2.151 to 168.489, west arm
VSS    9       155.316 to 242.356      2.151 to 94.850, east arm
VDD    13      8.436 to 138.996        2.151 to 168.489, west arm
VDD    10      149.876 to 247.796      2.151 to 94.914, east arm
=====  ======  ======================  ========================================

Where a via stack lands on the outermost rail, a ``VSS`` strap reaches 31 nm
further, to y 2.120 or 168.520 um. Eight of the west arm's ``VSS`` straps and
three of the east arm's do so at one end or both.

The M8 ``VDD`` strap on the row edge at y 94.770 um runs on across the east
arm, above that arm's top row, and reaches y 94.914 um. The ten ``VDD`` straps
of the east arm end there to cover their vias onto it, 64 nm further north
than in releases 1.0 and 1.1, with the same x extent and width. The pin
comparison prints each of them.

The straps end inside the L, and M9 between them is obstructed in the
abstract. The parent grid must therefore connect from above, with Pad-layer
straps across the block and V9 cuts onto every M9 strap. M8 is the block's own
mesh and is obstructed. The parent's supply must not enter the notch region of
the block's layers, which belongs to the texture filter unit.

4.2 Drop and power
------------------

The requirement allows 3% static drop on each rail. The levels share it,
because their drops add. The block's own figures are given in the following
table.

==================================  ====================  ============================================
Item                                Value                 Source
==================================  ====================  ============================================
static drop, VDD                    0.528% (3.70 mV)      release 1.1 sign-off, run 17
static drop, VSS                    0.688% (4.82 mV)      release 1.1 sign-off, run 17
left for the parent grid            2.31% of the supply   3% less the block's 0.688%
power at the workload's activity    48.8 mW (TT)          release 1.1 sign-off, run 17
of which SRAM macros                29.1 mW, estimate     release 1.1 sign-off, run 17
of which clock                      5.0 mW (TT)           release 1.1 sign-off, run 17
leakage                             2.4 mW (TT)           release 1.1 sign-off, run 17
==================================  ====================  ============================================

The block's drop was computed with every M9 strap held at the supply along its
whole length. The parent's drop up to the straps therefore comes on top of it,
and must stay within the remaining 2.31%. The worst ``VSS`` drop lies in the
west arm's lane band (x 38.6, y 126.9 um) and the worst ``VDD`` drop at the
bias SRAM's supply pins (x 130.6, y 23.3 um). Release 1.0 had 0.948% on
``VDD`` and 0.758% on ``VSS``, because 31 of its 46 M9 straps had no via stack
to the rails (run record "Static drop and the M5 strap position"). The
following map shows the ``VDD`` drop of release 1.1, blue at 0 and red at
7 mV.

.. figure:: ../runs/static_drop_release11.png

   Static drop on ``VDD``, macros outlined, worst pin crossed

Every strap must be fed, because the block's figure assumes all 23 of each
net. The SRAM power rests on the estimates of the requirement (1.1, 0.7 and
1.8 mW per 256x64, 256x32 and 256x128 macro) and on typical-only views, so
the power and the drop are estimates. The activity comes from a simulation without cell delays, so glitch
power is left out.

5 Clocks
========

Each clock enters at its south pin and feeds one balanced tree. The parent
must balance its own registers that talk to the block against the block's
insertion delay. The insertion delays from the timing models are given in the
following table, at a port slew of 20 ps (rising edge, from the model's
``min_clock_tree_path`` and ``max_clock_tree_path``), with the mean arrival
at the registers from the closure sign-off run, commit 78860d5. The mean is
the same in both modes.

==========  ======  ===============  ===============  =====================
Clock       Corner  Earliest (ps)    Latest (ps)      Mean at sign-off (ps)
==========  ======  ===============  ===============  =====================
clk_core    SS      365.0            407.2            391.2
clk_core    FF      215.1            243.1            231.6
clk_fill    SS      236.4            253.3            247.2
clk_fill    FF      141.7            153.5            146.6
==========  ======  ===============  ===============  =====================

The earliest and latest figures carry the 5% derates of the constraints. The
closure sign-off run gives a skew of 22.7 ps for the tree. In the func mode the
registers on port paths lie within 7.6 ps of the mean at SS and 10.3 ps at FF
(limit 34 ps on ``clk_core``). In the shift mode, where ``scan_en`` makes
14,556 ``clk_core`` registers port registers, they lie within 12.5 ps (limit
250 ps). The final report of the flow gives a skew of 24.6 ps at SS and 19.3 ps
at FF on ``clk_core``, and 5.7 and 7.1 ps on ``clk_fill``, on its own
extraction. The parent balances against the mean, since the port budgets count
from it.

The clock pins load the parent with 1.78 fF (``clk_core``) and 1.43 fF
(``clk_fill``) at SS, and 2.01 and 1.66 fF at FF (timing models). Driven by
``BUFx2_ASAP7_75t_R``, as the budgets assume, the ports see a rising slew of
18.7 ps (``clk_core``) and 16.5 ps (``clk_fill``) at SS, and 9.2 and 8.2 ps at
FF (timing reports of the closure sign-off run). The latest insertion delay
grows by about 0.14 ps for each picosecond of port slew (45 ps from 0 to
319 ps at SS), so a slower parent clock must be timed with the model. Inside
the block the clock-pin slew is at most 25.3 ps at TT (closure sign-off run)
and 49.5 ps at SS and 39.9 ps at FF (final report of the flow, at a clock
gate's clock pin), against 60 ps.

6 Timing
========

6.1 Port budgets
----------------

The block is closed against the following budgets, each counted from the mean
clock arrival at the block's registers. Inputs are driven by
``BUFx2_ASAP7_75t_R``, and outputs drive 2 fF (request and return) or 4 fF
(fill).

=====================  ============  ============  ============  =========================================
Interface              Clock         Input delay   Output delay  Assumption
=====================  ============  ============  ============  =========================================
request and return     clk_core      270 ps        270 ps        texture filter unit adjacent, in the notch
fill                   clk_fill      625 ps        625 ps        fill fabric stop across the core
=====================  ============  ============  ============  =========================================

With the setup uncertainty (20 ps on ``clk_core``, 38 ps on ``clk_fill``) the
block keeps 390 ps of the core cycle and 587 ps of the fill cycle. Hold counts
from an input delay and output delay of 0 with 8 ps of uncertainty.
``req_ready``, ``ret_valid`` and ``fill_tready`` are driven from registers
through at most one gate, and no input reaches an output in the same cycle.

6.2 Timing models in a parent
-----------------------------

The models were checked in the way a parent uses them. A parent netlist
instantiates the model of each corner, and the block's func constraints are
read in it unchanged, with the ``BUFx2_ASAP7_75t_R`` drivers, the 2 fF and
4 fF loads, the budgets and the 5% derates. A register of the texture filter
unit stands in for the reference of the budgets, with the early and late
clock arrival of sign-off's reference register. Each port's setup or recovery
slack is compared with the per-port slack of a sign-off run of the same
layout, and ``make check-models`` fails where the model is more than 5 ps
optimistic. The models and the hand-off SPEF are extracted as sign-off
extracts them (run record "Timing models and abstract checked in a parent").

The results on the release 1.1 layout are given in the following table, for
the worst port of each group (picoseconds, ``make handoff`` on the sign-off
run 17, difference positive where the model is optimistic). On the release
1.0 layout the same comparison found the models of release 1.0 up to 10.8 ps
optimistic at SS on eight ``req_data`` ports, because they were written from
the flow's own extraction (run record "Timing models and abstract checked in
a parent").

===============  ============  ============  ======  ============  ============  ======
Port group       Parent SS     Sign-off SS   Diff    Parent FF     Sign-off FF   Diff
===============  ============  ============  ======  ============  ============  ======
``req_data``     157.8         155.6         +2.2    258.0         256.9         +1.1
``req_valid``    30.4          28.4          +2.0    190.9         190.0         +1.0
``ret_ready``    91.0          100.5         -9.6    233.4         237.7         -4.4
``req_ready``    147.8         151.1         -3.4    261.9         263.5         -1.5
``ret_valid``    157.8         161.2         -3.4    267.0         268.5         -1.5
``ret_data``     199.7         203.1         -3.4    283.2         284.7         -1.5
``fill_tdata``   424.7         422.7         +2.1    503.5         502.5         +1.0
``fill_tvalid``  358.3         356.2         +2.0    467.3         466.3         +1.0
``fill_tlast``   397.4         395.3         +2.1    491.1         490.1         +1.0
``fill_tready``  408.7         412.2         -3.5    495.6         497.2         -1.6
===============  ============  ============  ======  ============  ============  ======

Sign-off counts an input budget from the late clock arrival at its reference
register and an output budget from the early one. These lie 30.5 ps either
side of the mean on ``clk_core`` and 19.2 ps on ``clk_fill`` at SS (16.1 and
10.2 ps at FF), more than one derated delay gives. A parent whose registers
are timed with a smaller spread reads up to that much more slack at the
inputs. That slack is real for such a parent, but the block was closed
without it. The parent should therefore launch into the block no earlier than
the late arrival above.

The ports of the following table are bounded by the func constraints with
clock latency ignored. The models turn each bound into a check against the
clock pin, so a parent that applies the same bound reads the capturing
register's clock arrival as extra slack. The parent must subtract the margin
given, or time these ports against the budgets of sections 6.3 and 7.3.

==================  ============  ============  ==========================================
Port                Margin SS     Margin FF     Cause
==================  ============  ============  ==========================================
``rst_core_n``      221.0         133.0         ``clk_fill`` arrival at the synchronizer
``rst_fill_n``      221.0         133.2         ``clk_fill`` arrival at the synchronizer
``scan_in[0:7]``    359.6         215.0         ``clk_core`` arrival at the first scan
                                                flip-flop (func mode only)
==================  ============  ============  ==========================================

The check allows these ports up to the model's latest insertion delay
(404.7 ps at SS, 243.0 ps at FF). Hold was not compared.

6.3 Resets
----------

``rst_core_n`` and ``rst_fill_n`` are asynchronous and active low. Each feeds
a three-stage synchronizer in each clock domain, which asserts at once and
releases on the third or fourth edge of its clock. Each reset must be held low
for at least 8 ``clk_core`` cycles and 4 ``clk_fill`` cycles (5.44 ns at the
functional clocks), alone or together (interface specification, section
Resets). The constraints bound each reset pin to the synchronizers' asynchronous
pins by 680 ps and give it no hold check. The models carry a recovery-type
setup arc against both clocks for each reset pin.

6.4 Fill crossing
-----------------

The fill port runs on ``clk_fill`` and reaches the core through an asynchronous
FIFO. The only paths between the clocks are the FIFO's Gray pointers, its data
words read after the pointer has crossed, and the reset synchronizers. Each is
bounded to one core period (680 ps) with clock latency ignored, and hold
between the clocks is not checked. In the shift mode the bounds start at the
registers of each domain rather than at the clocks, so that ``scan_en`` keeps
its setup check at the other domain's registers. The parent must treat the two
clocks as asynchronous at the block's pins. A fill beat is acted on within 32
``clk_core`` cycles of its transfer with the decoder idle (interface
specification, section Crossing bound).

7 Test
======

7.1 Chains
----------

The block has eight chains. Chains never mix clock domains, so shift needs no
lockup latch. The reset synchronizers are not on the chains. The chains are
given in the following table (scan chain report of the flow, on the final
layout of commit 78860d5). The lengths equal those of commit 3445458.

=====  ==========  ======  ===============  ===============
Chain  Clock       Length  Scan-in pin      Scan-out pin
=====  ==========  ======  ===============  ===============
0      clk_core    2,079   ``scan_in[0]``   ``scan_out[0]``
1      clk_core    2,079   ``scan_in[1]``   ``scan_out[1]``
2      clk_core    2,080   ``scan_in[2]``   ``scan_out[2]``
3      clk_core    2,079   ``scan_in[3]``   ``scan_out[3]``
4      clk_core    2,080   ``scan_in[4]``   ``scan_out[4]``
5      clk_core    2,079   ``scan_in[5]``   ``scan_out[5]``
6      clk_core    2,080   ``scan_in[6]``   ``scan_out[6]``
7      clk_fill    1,181   ``scan_in[7]``   ``scan_out[7]``
=====  ==========  ======  ===============  ===============

7.2 Modes
---------

The modes are set as given in the following table.

=========  ===========  ============  ============  ==========================================
Mode       ``scan_en``  clk_core      clk_fill      Use
=========  ===========  ============  ============  ==========================================
func       0            680 ps        1,250 ps      functional operation and scan capture
shift      1            5,000 ps      5,000 ps      scan shift at 200 MHz
=========  ===========  ============  ============  ==========================================

While ``scan_en`` is 1 every clock gate passes the clock, so the SRAMs are
clocked with arbitrary controls and lose their contents. After scan the block
needs both resets together and a refill of its memories and shift registers
before functional use. In functional use ``scan_en`` must be 0, and
``scan_out`` then carries no meaning. While the chains shift, the request,
return and fill inputs must be held still. The shift mode bounds them by one
core period with no clock, and sign-off lists them as static in that mode.

7.3 Scan timing
---------------

In the shift mode ``scan_in``, ``scan_out`` and ``scan_en`` are timed with an
input or output delay of 0 to 2,000 ps from the mean clock arrival at the
registers (design plan, sections 6.3 and 10). Each chain's ports count from the
clock of that chain (``clk_core`` for chains 0 to 6, ``clk_fill`` for chain 7),
and ``scan_en`` counts from both. The maximum of 2,000 ps is the chip's scan
route at 200 MHz. The minimum of 0 lets the tester's data change as the clock
reaches the block, so the first and last link of every chain and every SE pin
are checked for hold. In the func mode ``scan_en`` is held at 0 by case
analysis, and the scan ports keep a bound of one core period (680 ps) with no
hold check.

The worst slack of each port group in the shift mode is given in the following
table (picoseconds, timing of the shift mode in the closure sign-off run,
commit 78860d5). ``scan_en`` is split into the SE pins of the 15,737 scan
flip-flops and the test enables of the 266 clock gates.

======================  ============  ============  ============  ============
Port group              Setup SS      Hold SS       Setup FF      Hold FF
======================  ============  ============  ============  ============
``scan_in[0:6]``        +2,670.0      +49.8         +2,831.0      +12.3
``scan_in[7]``          +2,766.2      +67.5         +2,865.2      +20.4
``scan_out[0:6]``       +2,541.8      +219.4        +2,771.8      +102.1
``scan_out[7]``         +2,730.7      +185.8        +2,855.0      +84.3
``scan_en`` to SE       +1,696.4      +45.0         +2,332.7      +15.6
``scan_en`` to gates    +1,598.1      +326.0        +2,285.1      +169.3
======================  ============  ============  ============  ============

Each scan input reaches its chain's first flip-flop through a port buffer and
two or three buffers of the flow's repairs, among them hold buffers of the ECO
stage, and ``scan_en`` enters through a port buffer. The tree behind it is
described in the run record "Scan ports and scan enable in the shift mode",
section 5.

The timing models free ``scan_en`` from the case analysis, so that it has
setup and hold arcs into the scan multiplexers and the clock-gate test
enables. At SS they ask for ``scan_en`` to settle 993 ps before a ``clk_core``
edge at the pin and to hold 303 ps after it, and to settle 570 ps before a
``clk_fill`` edge (at FF 460 ps and 188 ps for ``clk_core``), at a clock slew
of 20 ps and a data slew of 10 ps. The hold figure is large because the enable
reaches its pins much earlier than the clock, which goes through about 390 ps
of tree. A ``scan_en`` launched by the parent on the same clock edge must be
delayed by that much, or launched from the opposite edge. The models carry no
hold arc for ``scan_in``, so the parent times the scan ports with the shift
mode's SDC.

8 Checks, estimates and open items
==================================

The closure sign-off run, commit 78860d5, checked the final layout and its GDS
(placement, routing, the power grid, DRC, and LVS labels on all 294 ports,
among others). The view check of ``make check-views`` passed on the views of
the final layout (an arc or check at every read port in both models, both SDC
files in plain numbers, and no path of this machine in any view), run as the
script with that target's arguments. ``make handoff`` then ran on a build of
the release layout (commit 0ed57ad, the layout of runs 11 to 13), and both its
checks passed: the abstract read back against the final DEF with all 294 pins
equal and the notch free on all 31 layers, and every read port with an arc or
check in both models.

On the release 1.0 layout with the abstract of commit 9deda1b, ``make
check-abstract`` passed with no real shape in an open part of the L and no
shape wider than the design-rule width, ``make check-pins`` found no
difference from the pin and outline table of release 1.0, and ``make
check-parent`` routed all four orientations with no violation. The pin
comparison requires equal header, outline, notch and signal pins. A supply
strap must keep its layer and x extent, and each release 1.0 strap must lie
inside a strap of the same net, so a strap may grow longer at its ends. Every
such strap is printed by name.

On the release 1.1 layout (run 17), ``make handoff`` passed all four checks:
the abstract check with no real shape in a lane, the view check, the pin
comparison with no difference and nine ``VSS`` straps 31 nm longer at an end,
and the model comparison with 258 ports at each corner and none past 5 ps.
``make check-parent`` routed R0, MX, MY and R180 with 140 nets, no unrouted
net and no router violation on the abstract of that layout.

The following are estimates, or were not checked, or stay open:

- Two mutants of the sign-off draw survive (28 of 30 caught). The ReLU select
  of lane 4's activation (``rtl/ntd_activate.sv`` line 26) was proved equal to
  the RTL, so it can never be caught (run record "Mutant proof of the hidden
  ReLU select"). The reset term of the codebook bank enable held at 1
  (``rtl/ntd_cb_fetch.sv`` line 76) is neither caught by a test nor proved.
- SRAM timing, power and drop rest on typical-only views with a 10% derate and
  on the requirement's power figures, so they are estimates.
- Global routing of the final layout left 4 gcell edges over the derated
  capacity by 4 tracks, and 3 edges by 3 tracks after the route stage's repair,
  all with free tracks (route log of the flow). Detailed routing ended with no
  violation.
- The models are written from the func constraints, with ``scan_en`` freed. No
  model of the shift mode is delivered.
- Only R0 was timed. All four orientations were placed and routed in a
  parent without a power grid, and only the router's own checks ran there
  (section 2.3).
- The models carry up to 361 ps of false slack at ports bounded with clock
  latency ignored (section 6.2). Hold was not compared in a parent.
- The GDS holds the SRAMs as empty cells.
- Glitch power is not included.
