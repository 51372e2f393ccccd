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
runs ``clk_core`` at 1.47 GHz, or at 1.6 GHz in the faster speed grade, and
``clk_fill`` at 800 MHz, asynchronous to ``clk_core``. It has full scan in
eight chains. The GPU carries twelve instances.

Release 1.2 is one layout signed off at two speed grades, 1.47 GHz (680 ps)
and 1.6 GHz (625 ps). The grades differ only in the core period, the bounds of
one core period and the SRAM power estimates (design plan, section 10.1), so
most figures below hold for both, and the notes give both where they differ.
The figures are those of run 23 (commit 5edbf75), the layout of the release,
and each names the run or the report that gave it. The whole sign-off ran on
this layout with ``--record`` once for each grade and gave SIGNOFF PASS at
both, with 28 checks passed and 6 not applicable. Figures through the SRAMs
(timing, power and IR drop) are estimates, because the macros have a typical
view only.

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
tap cells. They also hold the 89 groups of spare cells (instances
``spare_*``, 1,157 cells in run 23), whose inputs are tied low and whose
outputs are open, for a metal-only fix (design plan, section 7.5). The SDC
files give every port budget as a plain delay against a named register clock
pin (``-reference_pin``), which the tool chose near the mean clock arrival at
both corners. They name no file of this machine.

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
its pin, that piece is obstructed again. On the abstract of run 23 there are
12 such pieces, as the abstract stage's log reports. Release 1.1's abstract
had seven.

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
return pins on M2 to M7 with OpenROAD's router. With the abstract of run 23
every orientation routed with no unrouted net and no router violation, as with
that of release 1.1 (run 17). The abstract of
release 1.0, whose obstructions carry no design-rule width, gives no access
point for the notch pins in any orientation (DRT-0073), because the router
holds each lane's 0.048 um to the 0.072 um spacing of wide metal (run record
"Timing models and abstract checked in a parent", section 6).

3 Pins
======

Signal pins are 0.024 um wide and 0.400 um deep, at a pitch of 0.192 um.
Pins on a horizontal edge use M5 and pins on the west edge use M4. The groups
are listed in the following table, with the span of their pin centres along
the edge and the pins' extent across it, from the abstract of run 23. The
outline, pins and macros have been frozen since the RTL freeze, and every
position equals that of the layout of commit 3445458 (pin comparison of
``make handoff``, section 8).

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
its tree, a ``BUFx12_ASAP7_75t_SL`` at the pin. The unread request bits meet no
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
because their drops add. The block's own figures at each grade are given in
the following table, from the sign-off of run 23, with those of release 1.1
at 1.47 GHz (run 17). Power is taken at TT on the workload's activity.

==================================  ==================  ==================  ==================
Item                                1.47 GHz, run 23    1.6 GHz, run 23     release 1.1
==================================  ==================  ==================  ==================
static drop, VDD                    0.725% (5.08 mV)    0.786% (5.50 mV)    0.528% (3.70 mV)
static drop, VSS                    0.565% (3.95 mV)    0.608% (4.26 mV)    0.688% (4.82 mV)
left for the parent grid, VDD       2.27%               2.21%               2.47%
left for the parent grid, VSS       2.44%               2.39%               2.31%
power at the workload's activity    50.1 mW             53.9 mW             48.8 mW
of which SRAM macros, estimate      29.1 mW             31.4 mW             29.1 mW
of which clock                      5.7 mW              6.2 mW              5.0 mW
leakage                             2.6 mW              2.6 mW              2.4 mW
==================================  ==================  ==================  ==================

The block's drop was computed with every M9 strap held at the supply along its
whole length. The parent's drop up to the straps therefore comes on top of it,
and must stay within what the table leaves, which is 2.21% on ``VDD`` for a
parent that runs the 1.6 GHz grade. At both grades the worst ``VDD`` node is
the clock leaf buffer ``clkbuf_leaf_83_clk_core`` at the top of the west arm
(x 70.0, y 167.7 um), and the worst ``VSS`` node is the bias SRAM
(x 130.6, y 22.9 um). In release 1.1 the worst ``VDD`` node lay at the bias
SRAM's supply pins and the worst ``VSS`` node in the west arm's lane band. The
``VDD`` drop at 1.47 GHz rose by 0.20 points from release 1.1, and the cause
was not analysed. Release 1.0 had 0.948% on ``VDD`` and 0.758% on ``VSS``,
because 31 of its 46 M9 straps had no via stack to the rails (run record
"Static drop and the M5 strap position"). The following map shows the ``VDD``
drop of release 1.1 (run 17), blue at 0 and red at 7 mV. No map was made of
run 23.

.. figure:: ../runs/static_drop_release11.png

   Static drop on ``VDD`` in release 1.1, macros outlined, worst pin crossed

Every strap must be fed, because the block's figure assumes all 23 of each
net. The SRAM power rests on the estimates of the requirement at 1.47 GHz
(1.1, 0.7 and 1.8 mW per 256x64, 256x32 and 256x128 macro), on the same
scaled by 680/625 to 1.20, 0.77 and 1.96 mW at 1.6 GHz (design plan, section
10.1), and on typical-only views, so the power and the drop are estimates. The
activity comes from a simulation without cell delays, so glitch power is left
out. At 1.6 GHz that simulation ran the core clock at 626 ps against the
625 ps of the constraints (power check of the sign-off).

5 Clocks
========

Each clock enters at its south pin and feeds one balanced tree of SLVT
buffers. The parent must balance its own registers that talk to the block
against the block's insertion delay. The tree is the same at both grades,
because the layout is one. The insertion delays from the timing models are
given in the following table, at a port slew of 20 ps (rising edge, from the
model's ``min_clock_tree_path`` and ``max_clock_tree_path``), with the mean
arrival at the registers from the sign-off of run 23. The mean is the same in
both modes and at both grades.

==========  ======  ===============  ===============  =====================
Clock       Corner  Earliest (ps)    Latest (ps)      Mean at sign-off (ps)
==========  ======  ===============  ===============  =====================
clk_core    SS      281.9            319.4            304.3
clk_core    FF      181.9            208.9            195.0
clk_fill    SS      173.0            186.6            184.4
clk_fill    FF      111.4            122.4            117.9
==========  ======  ===============  ===============  =====================

The earliest and latest figures carry the 5% derates of the constraints. The
``clk_core`` mean at SS was 387.9 ps in release 1.1 (record "Closing the
1.6 GHz grade", section 7), so a parent balanced for that release must be
balanced again. The sign-off of run 23 gives a skew of 25.0 ps for the tree.
In the func mode the ``clk_core`` registers on port paths lie within 9.9 ps
of the mean at SS and 10.1 ps at FF, against a limit of 34 ps at 1.47 GHz and
31.25 ps at 1.6 GHz, and the ``clk_fill`` ones within 2.0 ps (limit 62.5 ps).
In the shift mode, where ``scan_en`` makes 14,556 ``clk_core`` registers port
registers, they lie within 12.9 ps (limit 250 ps). The final report of the
flow gives a skew of 23.5 ps at SS and 19.4 ps at FF on ``clk_core``, and 5.8
and 6.3 ps on ``clk_fill``, on its own extraction. The parent balances
against the mean, since the port budgets count from it.

The clock pins load the parent with 1.57 fF (``clk_core``) and 1.45 fF
(``clk_fill``) at SS, and 1.81 and 1.70 fF at FF (timing models). Driven by
``BUFx2_ASAP7_75t_R``, as the budgets assume, the ports see a rising slew of
17.6 ps (``clk_core``) and 16.7 ps (``clk_fill``) at SS, and 8.7 and 8.4 ps at
FF (timing reports of the sign-off of run 23). The latest insertion delay
grows by about 0.09 ps for each picosecond of port slew (30 ps from 0 to
320 ps at SS), so a slower parent clock must be timed with the model. Inside
the block the clock-pin slew is at most 28.2 ps at TT (sign-off of run 23),
46.0 ps at SS at a lane's clock gate and 32.3 ps at FF on ``clk_fill`` (final
report of the flow), against 60 ps.

6 Timing
========

6.1 Port budgets
----------------

The block is closed against the following budgets at both grades, each
counted from the mean clock arrival at the block's registers. The budgets stay
in absolute time, so that the texture filter unit and the fill fabric keep
their own timing at either grade. Inputs are driven by ``BUFx2_ASAP7_75t_R``,
and outputs drive 2 fF (request and return) or 4 fF (fill).

=====================  ============  ============  ============  =========================================
Interface              Clock         Input delay   Output delay  Assumption
=====================  ============  ============  ============  =========================================
request and return     clk_core      270 ps        270 ps        texture filter unit adjacent, in the notch
fill                   clk_fill      625 ps        625 ps        fill fabric stop across the core
=====================  ============  ============  ============  =========================================

With the setup uncertainty (20 ps on ``clk_core``, 38 ps on ``clk_fill``) the
block keeps 390 ps of the core cycle at 1.47 GHz and 335 ps at 1.6 GHz, and
587 ps of the fill cycle at both. The least setup slack of a port at SS is
that of ``req_valid``, 77.3 ps at 1.47 GHz and 22.3 ps at 1.6 GHz (sign-off
of run 23). Hold counts from an input delay and output delay of 0 with 8 ps of
uncertainty.
``req_ready``, ``ret_valid`` and ``fill_tready`` are driven from registers
through at most one gate, and no input reaches an output in the same cycle.

6.2 Timing models in a parent
-----------------------------

The models were checked in the way a parent uses them. A parent netlist
instantiates the model of each corner, and the func constraints of each grade
are read in it unchanged, with the ``BUFx2_ASAP7_75t_R`` drivers, the 2 fF and
4 fF loads, the budgets and the 5% derates. A register of the texture filter
unit stands in for the reference of the budgets, with the early and late
clock arrival of sign-off's reference register. Each port's setup or recovery
slack is compared with the per-port slack of a sign-off run of the same
layout at the same grade, and ``make check-models`` fails where the model is
more than 5 ps optimistic. The models and the hand-off SPEF are extracted as
sign-off extracts them (run record "Timing models and abstract checked in a
parent"). One pair of models serves both grades.

The results on the layout of run 23 are given in the following tables, for
the port of each group with the largest difference (picoseconds, ``make
handoff`` against the sign-off of run 23 at each grade, difference positive
where the model is optimistic). The difference is the same at both grades. On
the release 1.0 layout the same comparison found the models of release 1.0 up
to 10.8 ps optimistic at SS on eight ``req_data`` ports, because they were
written from the flow's own extraction (run record "Timing models and
abstract checked in a parent").

The slacks at SS are given in the following table.

==================  ============  ============  ============  ============  ======
Port                Parent,       Sign-off,     Parent,       Sign-off,     Diff
                    1.47 GHz      1.47 GHz      1.6 GHz       1.6 GHz
==================  ============  ============  ============  ============  ======
``req_data[12]``    192.3         190.3         137.3         135.3         +2.0
``req_valid``       80.8          77.3          25.8          22.3          +3.5
``ret_ready``       112.5         124.9         57.5          69.9          -12.4
``req_ready``       147.8         150.8         92.8          95.8          -3.0
``ret_valid``       158.5         161.6         103.5         106.6         -3.1
``ret_data[12]``    155.8         158.8         100.8         103.8         -3.0
``fill_tdata[77]``  444.1         442.2         444.1         442.2         +1.9
``fill_tvalid``     403.5         401.6         403.5         401.6         +1.9
``fill_tlast``      444.9         443.0         444.9         443.0         +1.9
``fill_tready``     401.4         404.5         401.4         404.5         -3.2
==================  ============  ============  ============  ============  ======

The slacks at FF are given in the following table.

==================  ============  ============  ============  ============  ======
Port                Parent,       Sign-off,     Parent,       Sign-off,     Diff
                    1.47 GHz      1.47 GHz      1.6 GHz       1.6 GHz
==================  ============  ============  ============  ============  ======
``req_data[74]``    274.3         273.3         219.3         218.3         +1.0
``req_valid``       220.3         219.4         165.3         164.4         +0.9
``ret_ready``       239.4         238.6         184.4         183.6         +0.8
``req_ready``       253.9         255.3         198.9         200.3         -1.4
``ret_valid``       273.9         275.3         218.9         220.3         -1.4
``ret_data[3]``     282.6         283.9         227.6         228.9         -1.3
``fill_tdata[43]``  509.6         508.7         509.6         508.7         +0.9
``fill_tvalid``     478.3         477.4         478.3         477.4         +0.9
``fill_tlast``      510.6         509.6         510.6         509.6         +0.9
``fill_tready``     498.2         499.6         498.2         499.6         -1.5
==================  ============  ============  ============  ============  ======

Sign-off counts an input budget from the late clock arrival at its reference
register and an output budget from the early one. These lie 22.8 ps either
side of the mean on ``clk_core`` and 14.3 ps on ``clk_fill`` at SS (13.2 and
8.8 ps at FF), more than one derated delay gives. A parent whose registers
are timed with a smaller spread reads up to that much more slack at the
inputs. That slack is real for such a parent, but the block was closed
without it. The parent should therefore launch into the block no earlier than
the late arrival above.

The ports of the following table are bounded by the func constraints with
clock latency ignored. The models turn each bound into a check against the
clock pin, so a parent that applies the same bound reads the capturing
register's clock arrival as extra slack. The parent must subtract the margin
given, which is the same at both grades, or time these ports against the
budgets of sections 6.3 and 7.3.

==================  ============  ============  ==========================================
Port                Margin SS     Margin FF     Cause
==================  ============  ============  ==========================================
``rst_core_n``      167.4         107.2         ``clk_fill`` arrival at the synchronizer
``rst_fill_n``      168.0         107.3         ``clk_fill`` arrival at the synchronizer
``scan_in[0:7]``    284.5         184.8         ``clk_core`` arrival at the first scan
                                                flip-flop (func mode only)
==================  ============  ============  ==========================================

The check allows these ports up to the model's latest insertion delay
(319.4 ps at SS, 208.9 ps at FF). The scan outputs read at least 193.5 ps
less slack in the parent than at sign-off at SS (123.0 ps at FF), so their
models err on the safe side. Hold was not compared.

6.3 Resets
----------

``rst_core_n`` and ``rst_fill_n`` are asynchronous and active low. Each feeds
a three-stage synchronizer in each clock domain, which asserts at once and
releases on the third or fourth edge of its clock. Each reset must be held low
for at least 8 ``clk_core`` cycles and 4 ``clk_fill`` cycles (5.44 ns at
1.47 GHz and 5.00 ns at 1.6 GHz), alone or together (interface specification,
section Resets). The constraints bound each reset pin to the synchronizers'
asynchronous pins by one core period (680 ps at 1.47 GHz, 625 ps at 1.6 GHz)
and give it no hold check. The models carry a recovery-type setup arc against
both clocks for each reset pin.

6.4 Fill crossing
-----------------

The fill port runs on ``clk_fill`` and reaches the core through an asynchronous
FIFO. The only paths between the clocks are the FIFO's Gray pointers, its data
words read after the pointer has crossed, and the reset synchronizers. Each is
bounded to one core period (680 ps at 1.47 GHz, 625 ps at 1.6 GHz) with
clock latency ignored, and hold between the clocks is not checked. In the
shift mode the bounds start at the registers of each domain rather than at the
clocks, so that ``scan_en`` keeps its setup check at the other domain's
registers. The parent must treat the two
clocks as asynchronous at the block's pins. A fill beat is acted on within 32
``clk_core`` cycles of its transfer with the decoder idle (interface
specification, section Crossing bound).

7 Test
======

7.1 Chains
----------

The block has eight chains. Chains never mix clock domains, so shift needs no
lockup latch. The reset synchronizers are not on the chains. The chains are
given in the following table (scan chain report of the flow, on the layout of
run 23). The lengths equal those of commit 3445458.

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
func       0            680 ps        1,250 ps      functional operation and scan capture,
                                                    1.47 GHz grade
func       0            625 ps        1,250 ps      the same, 1.6 GHz grade
shift      1            5,000 ps      5,000 ps      scan shift at 200 MHz, both grades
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
analysis, and the scan ports keep a bound of one core period (680 ps at
1.47 GHz, 625 ps at 1.6 GHz) with no hold check.

The worst slack of each port group in the shift mode is given in the following
table (picoseconds, timing of the shift mode in the sign-off of run 23). The
figures are the same at both grades, whose shift modes have the same clocks.
``scan_en`` is split into the SE pins of the 15,737 scan flip-flops and the
test enables of the 266 clock gates.

======================  ============  ============  ============  ============
Port group              Setup SS      Hold SS       Setup FF      Hold FF
======================  ============  ============  ============  ============
``scan_in[0:6]``        +2,751.0      +64.4         +2,856.9      +26.3
``scan_in[7]``          +2,798.0      +56.0         +2,874.6      +18.7
``scan_out[0:6]``       +2,669.0      +143.8        +2,808.7      +75.5
``scan_out[7]``         +2,765.8      +158.2        +2,866.5      +75.0
``scan_en`` to SE       +1,662.7      +91.0         +2,309.7      +33.3
``scan_en`` to gates    +1,468.9      +352.2        +2,194.4      +177.4
======================  ============  ============  ============  ============

Each scan input reaches its chain's first flip-flop through a port buffer and
two to four hold buffers of the flow's repairs (netlist of run 23), and
``scan_en`` enters through a port buffer. The tree behind it is described in
the run record "Scan ports and scan enable in the shift mode", section 5.

The timing models free ``scan_en`` from the case analysis, so that it has
setup and hold arcs into the scan multiplexers and the clock-gate test
enables. At SS they ask for ``scan_en`` to settle 1,184 ps before a
``clk_core`` edge at the pin and to hold 179 ps after it, and to settle 780 ps
before a ``clk_fill`` edge (at FF 578 ps and 140 ps for ``clk_core``), at a
clock slew of 20 ps and a data slew of 10 ps, the larger of the rising and
falling figures. The setup figure at SS is more than one core period at
either grade, so the parent times ``scan_en`` at the shift period, as the
shift mode's SDC does. The hold figure is large because the enable reaches its pins much
earlier than the clock, which goes through about 300 ps of tree. A
``scan_en`` launched by the parent on the same clock edge must be delayed by
that much, or launched from the opposite edge. The models carry no hold arc
for ``scan_in``, so the parent times the scan ports with the shift mode's SDC.

8 Checks, estimates and open items
==================================

The sign-off of run 23 checked the final layout and its GDS at both grades
(placement, routing, the power grid, DRC, and LVS labels on all 294 ports,
among others) and gave SIGNOFF PASS at each. ``make handoff`` then ran on the
same layout, and all four of its checks passed with the following results.

- The abstract read back against the final DEF with all 294 pins equal, the
  notch free on all 30 layers, and no real shape in an open part of the L
  among 1,454,737 wire and via shapes.
- The view check found an arc or check at 261 ports in both models (the 31
  unread request bits have none), each grade's two SDC files in plain numbers
  with its own core period and its four bounds of one core period at that
  period, and no path of this machine in any of the eleven files.
- The pin comparison found no difference from the pin and outline table of
  release 1.0, and 19 supply straps longer than in that table. They are nine
  ``VSS`` straps 31 nm longer at an end, as in release 1.1, and the ten
  ``VDD`` straps of the east arm 64 nm longer at their north end (section
  4.1).
- The model comparison covered 258 ports at each corner and grade, and none
  was optimistic beyond its bound (section 6.2).

The pin comparison requires equal header, outline, notch and signal pins. A
supply strap must keep its layer and x extent, and each release 1.0 strap must
lie inside a strap of the same net, so a strap may grow longer at its ends.
Every such strap is printed by name. ``make check-parent`` routed R0, MX, MY and R180
with 140 nets, no unrouted net and no router violation on the abstract of run
23, as on that of release 1.1 (run 17).

The following are estimates, or were not checked, or stay open:

- Two mutants of the sign-off draw survive at each grade (28 of 30 caught).
  The ReLU select of lane 4's activation (``rtl/ntd_activate.sv`` line 26) was
  proved equal to the RTL, so it can never be caught (run record "Mutant proof
  of the hidden ReLU select"). The reset term of the codebook bank enable held
  at 1 (``rtl/ntd_cb_fetch.sv`` line 76) is neither caught by a test nor
  proved.
- SRAM timing, power and drop rest on typical-only views with a 10% derate and
  on the requirement's power figures, scaled by 680/625 at 1.6 GHz, so they
  are estimates.
- The ``VDD`` drop rose from 0.528% in release 1.1 to 0.725% at 1.47 GHz and
  0.786% at 1.6 GHz, and the cause was not analysed (section 4.2).
- Global routing of run 23 left 42 gcell edges over the derated capacity by
  42 tracks in all, and 29 edges by 29 tracks after the route stage's repair,
  all with free tracks (route log of the flow). Detailed routing ended with no
  violation.
- The sign-off DRC ran on 94 of the die's 468 windows. The kit has no LVS
  deck, so LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- The models are written from the func constraints, with ``scan_en`` freed. No
  model of the shift mode is delivered.
- Only R0 was timed. All four orientations were placed and routed in a
  parent without a power grid on release 1.1's abstract, and only the
  router's own checks ran there (section 2.3).
- The models carry up to 284.5 ps of false slack at ports bounded with clock
  latency ignored (section 6.2). Hold was not compared in a parent.
- The GDS holds the SRAMs as empty cells.
- Glitch power is not included.
