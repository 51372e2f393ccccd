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

Release 1.3 (run 30) is one layout signed off at two speed grades, 1.47 GHz
(680 ps) and 1.6 GHz (625 ps). The grades differ only in the core period, the
bounds of one core period and the SRAM power estimates (design plan, section
10.1), so most figures below hold for both, and the notes give both where they
differ. Release 1.3 changes the lanes' operand enable in the RTL and adds a threshold
recovery stage on the routed layout, so the layout is new and every layout
figure differs from release 1.2, although the clock trees are built as before.
The figures are those of run 30 (commit 0f80eb3), the layout of the release,
and each names the run or the report that gave it. Where the notes compare,
release 1.2 is run 23. The whole sign-off ran on this layout with
``--record`` once for each grade and gave SIGNOFF PASS at both, with 28 checks
passed and 6 not applicable. Power is judged on the workload's sustained
window (section 4.2). Figures through the SRAMs (timing, power and IR drop)
are estimates, because the macros have a typical view only.

``make handoff`` builds the views from the final database, checks them and
links them into ``build/ntd/handoff/`` with a file of SHA-256 sums. The views
are listed in the following table. The grade prefix ``ntd`` names the
1.47 GHz grade (680 ps) and ``ntd_1g6`` the 1.6 GHz grade (625 ps).

================================  ===============================================================
File                              Contents and use
================================  ===============================================================
``ntd.gds``                       merged layout. The SRAMs are empty cells, because the kit ships
                                  them without layout.
``ntd.lef``                       abstract of the L, written by the project's own script
``ntd_func_slow.lib``             timing model of the func mode at SS, 0.63 V, 100 C, both grades
``ntd_func_fast.lib``             timing model of the func mode at FF, both grades
``ntd_shift_slow.lib``            timing model of the shift mode at SS, both grades
``ntd_shift_fast.lib``            timing model of the shift mode at FF, both grades
``GRADE_parent_MODE_CORNER.sdc``  parent constraints that go with the model of that mode and
                                  corner, eight files (two grades, func and shift, slow and fast)
``ntd.v``                         netlist without supply pins, for timing and simulation
``ntd_pg.v``                      netlist with ``VDD`` and ``VSS`` on the module and on every cell,
                                  for LVS and power checks
``ntd.spef``                      extracted parasitics, as sign-off extracts them. The kit has
                                  one set of extraction rules, so the file serves both corners.
``ntd_func.sdc``                  block constraints of the func mode at 1.47 GHz, for timing the
                                  netlist with the SPEF
``ntd_shift.sdc``                 block constraints of the shift mode, bounds of one core period
                                  at 680 ps, netlist with the SPEF
``ntd_1g6_func.sdc``              block constraints of the func mode at 1.6 GHz (625 ps), netlist
                                  with the SPEF
``ntd_1g6_shift.sdc``             block constraints of the shift mode, bounds at 625 ps, netlist
                                  with the SPEF
================================  ===============================================================

Both netlists leave out the filler cells, which hold no devices, and keep the
tap cells. They also hold the 87 groups of spare cells (instances
``spare_*``, 1,131 cells in run 30), whose inputs are tied low and whose
outputs are open, for a metal-only fix (design plan, section 7.5).

The block constraints give every port budget as a plain delay against a
register clock pin inside the block (``-reference_pin``), which the tool
chose near the mean clock arrival at both corners. Such a register exists
only in the netlist, so these files serve the netlist with the SPEF and not
the models. A parent that links the models reads the parent constraints
instead (section 6.2). No view names a file of this machine.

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
its pin, that piece is obstructed again. On the abstract of run 30 there are
11 such pieces, as the abstract stage's log reports. Release 1.2's abstract
(run 23) had 12.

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

The block must be placed so that its notch pins fall on the parent's M5
tracks (pitch 0.048 um, offset 0.012 um with the platform's tracks). At a
location of 10.000 um the pins stand 0.032 um off them. ``make check-parent``
places the abstract in each of the four orientations, with 98 buffers on row
sites in the notch, and routes 140 nets between them and the request and
return pins on M2 to M7 with OpenROAD's router. With the abstract of run 30
every orientation routed with no unrouted net and no router violation, as with
that of release 1.2 (run 23). The abstract of
release 1.0, whose obstructions carry no design-rule width, gives no access
point for the notch pins in any orientation (DRT-0073), because the router
holds each lane's 0.048 um to the 0.072 um spacing of wide metal (run record
"Timing models and abstract checked in a parent", section 6).

``make check-parent`` then extracts each orientation's routed parent and
times it with the func models at SS and FF, at both grades, against the
budgets of the delivered parent constraints, set at the block's pins. The
parent's buffers and wires give each request pin its real input edge and each
return pin its real load, in place of the constraints' driver and 2 fF. Every
orientation meets setup and hold at both corners and grades. The worst setup
slack of each group at SS at 625 ps is given in the following table, beside
the slack of the model alone with the constraints' driver and load
(picoseconds, run record "Parent timing by orientation").

=============  ===============  ===============  ===============  ===============  ============
Group          R0               MX               MY               R180             Model alone
=============  ===============  ===============  ===============  ===============  ============
``req_valid``  16.4             15.0             19.6             19.5             17.4
``req_data``   44.4             44.3             44.0             43.8             42.3
``ret_ready``  44.2             44.0             41.3             41.8             43.8
``req_ready``  76.1             76.2             76.0             75.6             86.4
``ret_valid``  91.6             91.1             88.4             88.0             92.2
``ret_data``   88.5             88.4             95.7             95.5             96.9
=============  ===============  ===============  ===============  ===============  ============

The real loads of 2.5 to 7.6 fF on the return pins cost up to 12.0 ps against
the constraints' 2 fF, and the request pins' edges of up to 70 ps at SS move
their slack by -2.8 to +5.1 ps. The worst hold slack at FF is 12.6 ps
(``req_data``, R0). Mirroring moves the pins along the notch edge, and the
wire from each notch buffer to its pin, which the texture filter unit's side
of the budget pays, takes at most 5.05 ps at SS in any orientation. The
largest delay of each group is given in the following table (SS, no
derates).

=============  ===============  ===============  ===============  ===============
Group          R0               MX               MY               R180
=============  ===============  ===============  ===============  ===============
``req_valid``  1.11             1.46             0.33             0.32
``req_data``   1.92             2.66             3.52             5.05
``ret_ready``  0.50             0.56             1.84             1.97
``req_ready``  1.94             2.98             1.84             1.33
``ret_valid``  0.39             0.48             1.13             0.96
``ret_data``   3.65             3.61             2.65             2.89
=============  ===============  ===============  ===============  ===============

The check-parent netlist drives each notch buffer from one of the block's
return outputs. That round trip within one cycle is not timed, since no
parent has it, and the input edges of the notch buffers are those of this
netlist. Only the func mode is timed in the orientations.

3 Pins
======

Signal pins are 0.024 um wide and 0.400 um deep, at a pitch of 0.192 um.
Pins on a horizontal edge use M5 and pins on the west edge use M4. The groups
are listed in the following table, with the span of their pin centres along
the edge and the pins' extent across it, from the abstract of run 30. The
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

The Pad layer runs horizontally, across the M9 straps. The parent grid that
the project builds and checks has one Pad strap of each net every 10.880 um,
``VDD`` and ``VSS`` 5.440 um apart, each 3.440 um wide, so that every strap
crosses every M9 strap of its net once in each 10.880 um. Each crossing holds
an array of 18 by 39 V9 cuts, spaced by the V9 rule, because the via rule's
78 nm pitch leaves less than the 57 nm spacing. The 16 southern straps run
across the block, and the 14 beside the notch stop 2.0 um (one Pad spacing)
short of it. Its figures are given in the following table (block frame, run
record "Parent supply grid and the static drop with it").

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Pad straps                             30, 15 of each net, 3.440 um wide
first and last strap centre            y 6.440 um (``VSS``), y 164.200 um (``VDD``)
straps beside the notch                14, ending at x 149.848 um
Pad density over the block             63%
V9 cut arrays                          557, 282 on ``VSS`` and 275 on ``VDD``
=====================================  ==========================================

``make check-parent`` builds this grid in R0, MX, MY and R180 after the notch
buffers are routed, planned in the block's frame and mirrored with it. It
fails in an orientation where an M9 strap has no cut array of its own net,
where a cut array lies on a strap of the other net, or where a grid shape lies
in the notch or within 2.0 um of it. On the abstract of release 1.3 every
orientation joined all 46 straps (23 of each net) with 557 cut arrays and no
shape near the notch. A grid with one strap left unjoined, one strap run
through the notch and one cut array on the other net each made it fail.

4.2 Drop and power
------------------

The requirement allows 3% static drop on each rail. The levels share it,
because their drops add. The block's own figures at each grade are given in
the following table, from the sign-off of run 30 and from ``make
power-whole-run`` on the same layout, with those of release 1.2 at 1.47 GHz
(run 25 on the window, run 23 over the whole run). Power is taken at TT on
the workload's activity. Sign-off judges it
on the sustained window, which runs from the last configuration beat on the
fill port to the last result, 1,711.6 to 2,933.9 ns of the run at 1.47 GHz
and 1,607.8 to 2,733.4 ns at 1.6 GHz (power check of the sign-off). The first
58% of the run is reset and configuration load with idle lanes, which the
whole-run figure averages in. Release 1.2 was judged on the whole run, and
run 25 measured its layout again on the window.

==================================  ==================  ==================  ==================
Item                                1.47 GHz, run 30    1.6 GHz, run 30     release 1.2
==================================  ==================  ==================  ==================
static drop, VDD                    0.993% (6.95 mV)    1.079% (7.55 mV)    0.994% (6.95 mV)
static drop, VSS                    1.065% (7.46 mV)    1.157% (8.10 mV)    1.065% (7.46 mV)
left above ideal M9 straps, VDD     2.01%               1.92%               2.01%
left above ideal M9 straps, VSS     1.93%               1.84%               1.93%
power on the sustained window       79.0 mW             85.7 mW             81.2 mW
of which SRAM macros, estimate      40.8 mW             44.2 mW             40.8 mW
of which clock                      7.6 mW              8.3 mW              8.5 mW
leakage                             2.5 mW              2.5 mW              2.6 mW
power on the whole run              48.7 mW             52.4 mW             50.1 mW
of which SRAM macros, estimate      29.1 mW             31.4 mW             29.1 mW
of which clock                      5.0 mW              5.4 mW              5.7 mW
leakage                             2.5 mW              2.5 mW              2.6 mW
==================================  ==================  ==================  ==================

On the whole run, the block takes 1.4 mW less than release 1.2 at 1.47 GHz,
all of it outside the SRAM macros. Sign-off computes the block's drop with
every M9 strap held at the supply along its whole length. The parent's Pad
straps and V9 cuts come on top of it, and so does the parent's drop up to
them.

The project's own analysis (``make parent-drop``) adds the grid of section
4.1 to the block's grid in R0, which stands for every orientation, and feeds
the Pad straps where the parent would. With the M9 straps ideal it gives
sign-off's worst pins to 1 uV (6.955 mV ``VDD`` and 7.459 mV ``VSS`` at
1.47 GHz on the window). Fed only at their ends on the block's edges, the Pad
straps add 35.0 to 39.1 mV on the window, and every rail of every case
exceeds 3%, up to 6.74% on ``VSS`` at 1.6 GHz. The parent must therefore feed
each Pad strap at most 100 um apart along its length, over the block as well
as at its edges. The pitch gives the straps half of what the block leaves at
1.6 GHz on the window (6.45 mV of 12.90 mV), since their drop grows with the
square of the feed distance. With that feed the drops and what the parent may
add at the feed points are given in the following table (current of each
rail, worst pin, run record "Parent supply grid and the static drop with
it"). This is the project's own analysis beside sign-off's figure, which
keeps ideal supply at the M9 straps.

=================  =========  ==================  ==================  ===============  ===================
Grade, span        Current    Block, ideal M9     With Pad straps     Straps add       Parent may add at
                   per rail   VDD / VSS           VDD / VSS           VDD / VSS        the feed points
=================  =========  ==================  ==================  ===============  ===================
1.47 GHz, window   112.9 mA   0.994% / 1.066%     1.740% / 1.733%     5.22 / 4.67 mV   1.260% / 1.267%
1.47 GHz, whole    69.5 mA    0.600% / 0.654%     1.049% / 1.169%     3.14 / 3.60 mV   1.951% / 1.831%
1.6 GHz, window    122.5 mA   1.079% / 1.157%     1.888% / 1.881%     5.67 / 5.07 mV   1.112% / 1.119%
1.6 GHz, whole     74.9 mA    0.649% / 0.709%     1.134% / 1.264%     3.39 / 3.89 mV   1.866% / 1.736%
=================  =========  ==================  ==================  ===============  ===================

A parent that runs the 1.6 GHz grade may therefore drop 1.11% at the feed
points of the Pad straps (7.8 mV), where release 1.3's notes gave 1.84% on
the assumption of ideal M9 straps. The Pad sheet resistance is not in the
kit, and M7's 0.401 ohm per square stands in for it, as at sign-off, so a
thicker top layer would leave the parent more.

The worst node of each rail is a supply pin of the bias SRAM at both grades
(x 130.6 um, y 23.3 um on ``VDD`` and y 22.9 um on ``VSS``). The worst
standard-cell nodes are given in the following table, from the node voltages
of the sign-off's drop analysis of run 30 against 0.7 V.

====  ==========================================  ================  ================  ================
Rail  Cell                                        Location (um)     1.47 GHz          1.6 GHz
====  ==========================================  ================  ================  ================
VDD   ``clkbuf_leaf_26_clk_core``, clock leaf     x 65.6, y 133.7   5.67 mV (0.810%)  6.16 mV (0.880%)
      buffer in the west arm
VSS   ``g_lane[3].u_lane.u_dot.product_q[237]``,  x 39.3, y 125.8   5.54 mV (0.792%)  6.02 mV (0.859%)
      register of lane 3 in the west arm
====  ==========================================  ================  ================  ================

The drop is judged at the window's power, which is higher than the whole
run's, so it rose from release 1.2's 0.725% on ``VDD`` and 0.565% on ``VSS``
over the whole run (run 23, worst ``VDD`` node the clock leaf buffer
``clkbuf_leaf_83_clk_core`` at x 70.0, y 167.7 um). On the window, release
1.2's layout gives the same figures as release 1.3 to the hundredth of a
point (run 25), because the worst node of each rail is the bias SRAM, whose
power is the requirement's estimate. Release
1.0 had 0.948% on ``VDD`` and 0.758% on ``VSS``, because 31 of its 46 M9
straps had no via stack to the rails (run record "Static drop and the M5
strap position"). The following map shows the ``VDD`` drop of release 1.1
(run 17), blue at 0 and red at 7 mV. No map was made of run 23 or run 30.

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
arrival at the registers from the sign-off of run 30. The mean is the same in
both modes and at both grades.

==========  ======  ===============  ===============  =====================
Clock       Corner  Earliest (ps)    Latest (ps)      Mean at sign-off (ps)
==========  ======  ===============  ===============  =====================
clk_core    SS      253.4            296.6            274.2
clk_core    FF      163.4            194.2            176.2
clk_fill    SS      151.4            166.5            163.3
clk_fill    FF      97.6             108.9            104.0
==========  ======  ===============  ===============  =====================

The earliest and latest figures carry the 5% derates of the constraints. In
release 1.2 (run 23) the means were 304.3 ps at SS and 195.0 ps at FF on
``clk_core``, and 184.4 and 117.9 ps on ``clk_fill``. Every mean is now 13.9
to 30.1 ps earlier, so a parent balanced for release 1.2 must be balanced
again. The sign-off of run 30 gives a skew of 32.6 ps for the tree, against
25.0 ps in run 23. In the func mode the ``clk_core`` registers on port paths
lie within 9.3 ps of the mean at SS and 7.5 ps at FF, against a limit of
34 ps at 1.47 GHz and 31.25 ps at 1.6 GHz, and the ``clk_fill`` ones within
2.3 ps (limit 62.5 ps). In the shift mode, where ``scan_en`` makes 14,556
``clk_core`` registers port registers, they lie within 21.9 ps (limit
250 ps). The final report of the flow gives a skew of 28.9 ps at SS and
22.8 ps at FF on ``clk_core``, and 5.4 and 5.7 ps on ``clk_fill``, on its own
extraction. The parent balances against the mean, since the port budgets
count from it.

The clock pins load the parent with 1.53 fF (``clk_core``) and 1.45 fF
(``clk_fill``) at SS, and 1.78 and 1.69 fF at FF (timing models). Driven by
``BUFx2_ASAP7_75t_R``, as the budgets assume, the ports see a rising slew of
17.3 ps (``clk_core``) and 16.7 ps (``clk_fill``) at SS, and 8.6 and 8.4 ps at
FF (timing reports of the sign-off of run 30). The latest insertion delay
grows by about 0.09 ps for each picosecond of port slew (30 ps from 0 to
320 ps at SS), so a slower parent clock must be timed with the model. Inside
the block the clock-pin slew is at most 26.7 ps at TT (sign-off of run 30),
45.8 ps at SS at the input of a ``clk_core`` leaf buffer and 33.9 ps at FF on
``clk_core`` (final report of the flow), against 60 ps.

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
that of ``req_valid``, 71.5 ps at 1.47 GHz and 16.5 ps at 1.6 GHz (sign-off
of run 30). Hold counts from an input delay and output delay of 0 with 8 ps of
uncertainty.
``req_ready``, ``ret_valid`` and ``fill_tready`` are driven from registers
through at most one gate, and no input reaches an output in the same cycle.

6.2 Timing models in a parent
-----------------------------

The block is timed in a parent with a Liberty model of each mode and corner
and the parent constraints of the same grade, mode and corner. All four
models carry the same 481 timing groups, so the parent links the cell
``ntd`` from any of them and times each mode and corner as a scene of its
own, with that scene's model. Both modes can be timed in one session. The
following commands, in OpenROAD or OpenSTA, read the views for the 1.47 GHz
grade (``SS_LIBS`` and ``FF_LIBS`` stand for the parent's own cell views at
each corner).

.. code-block:: tcl

   foreach scene {func_slow func_fast shift_slow shift_fast} {
     read_liberty ntd_$scene.lib
   }
   read_verilog parent.v
   link_design parent
   foreach scene {func_slow func_fast shift_slow shift_fast} {
     set corner [lindex [split $scene _] 1]
     set_mode $scene
     define_scene $scene -mode $scene -liberty [concat [set [string toupper $corner]_LIBS] ntd_$scene.lib]
     read_sdc -mode $scene ntd_parent_$scene.sdc
   }
   report_checks -scenes {func_slow shift_slow} -path_delay max
   report_checks -scenes {func_fast shift_fast} -path_delay min

The 1.6 GHz grade reads ``ntd_1g6_parent_*.sdc`` instead. The parent
constraints define the block's two clocks at its clock pins, with the mode's
periods, the uncertainties and derates of the block, the
``BUFx2_ASAP7_75t_R`` drivers and the output loads that the budgets assume.
A parent whose own cells drive the pins replaces the driver and load lines
with its netlist. The models' clocks must be propagated. The derates apply to
the models' delay arcs, which hold underated delays, and not to their checks,
which hold the block's derates already. Each budget is given against the clock at the block's pin,
with sign-off's reference arrival added as a number. An input budget adds the
late arrival (the early one for hold), and an output budget takes away the
late arrival (the early one for hold), because sign-off counts every setup
budget from the reference register's late arrival and every hold budget from
its early one. The arrivals are given in the following table (picoseconds,
parent constraints of run 30's layout). A parent with its own clock tree
ahead of the block's pins adds that tree's delay to the block's clock pins as
usual.

=========  ======  =====================================================  =======  =======
Clock      Corner  Reference register                                     Early    Late
=========  ======  =====================================================  =======  =======
clk_core   SS      ``g_lane[3].u_lane.u_interp.landing_word_q[120]``      253.2    295.1
clk_fill   SS      ``u_fill_cdc.g_entry[5].entry_q[79]``                  149.6    177.0
clk_core   FF      ``g_lane[1].u_lane.u_interp.carry_q[24]``              163.6    188.9
clk_fill   FF      ``u_fill_cdc.g_entry[2].entry_q[71]``                  95.9     112.0
=========  ======  =====================================================  =======  =======

The resets are bounded in the block by one core period with clock latency
ignored. The model's check of a reset counts to the block's clock pin, ahead
of the tree, so the parent constraints cut each reset bound by the latest
early clock arrival among the registers of each clock that the reset
reaches, as given in the following table. The parent then reads no more
slack than the block has. The func mode's bounds on the scan ports and the
shift mode's bounds on the request, return and fill ports are disabled in the
parent constraints, because those ports are static in that mode (design
plan, section 10.3). The block's own constraints keep every bound.

==============  ========  ===========  ==============  ==============
Reset           Clock     Corner       Arrival (ps)    Bound at 680 ps
                                                       (625 ps)
==============  ========  ===========  ==============  ==============
``rst_core_n``  clk_core  SS           246.7           433.3 (378.3)
``rst_core_n``  clk_fill  SS           152.3           527.7 (472.7)
``rst_fill_n``  clk_core  SS           245.0           435.0 (380.0)
``rst_fill_n``  clk_fill  SS           153.3           526.7 (471.7)
``rst_core_n``  clk_core  FF           161.0           519.0 (464.0)
``rst_core_n``  clk_fill  FF           98.2            581.8 (526.8)
``rst_fill_n``  clk_core  FF           161.0           519.0 (464.0)
``rst_fill_n``  clk_fill  FF           98.6            581.4 (526.4)
==============  ========  ===========  ==============  ==============

``make check-models`` builds a parent whose ports are the block's pins,
reads the four models and the parent constraints of one grade unchanged, and
times the four scenes in one session. It compares each port's setup or
recovery slack and its hold or removal slack with sign-off's per-port slack
of the same mode and corner. A model may be at most 5 ps optimistic for setup
and 1 ps for hold. The check fails on any warning of the session (a Liberty
mapping warning among them), on a parent constraints file that counts from
another reference register than sign-off, and on a port with a figure on one
side only, except the ports that the design plan's table leaves out (section
10.3: the 31 unread request bits, the resets' hold, ``scan_en`` in the func
mode, and the ports that a mode disables).

The results against the sign-off of run 30 are given in the following
tables, for the port of each group where the model is most optimistic
(picoseconds, ``make check-models`` on run 30's layout, difference positive
where the model is optimistic). The differences are the same at both
grades to the tenth of a picosecond, and the 1.6 GHz setup slacks at the
``clk_core`` ports are 55 ps lower. No model needed a hold margin. The func
mode's slacks at 1.47 GHz are given in the following table.

==================  =================  =====  =================  =====  =================  =====  =================  =====
Port                Setup SS,          Diff   Setup FF,          Diff   Hold SS,           Diff   Hold FF,           Diff
                    parent / sign-off         parent / sign-off         parent / sign-off         parent / sign-off
==================  =================  =====  =================  =====  =================  =====  =================  =====
``req_valid``       72.4 / 71.5        +0.8   205.3 / 205.3      0.0    96.8 / 96.8        0.0    42.5 / 42.4        +0.1
``req_data``        161.9 / 161.6      +0.3   258.6 / 258.5      +0.1   85.9 / 85.8        0.0    24.0 / 23.9        +0.1
``ret_ready``       98.8 / 98.8 (1)    0.0    232.0 / 232.4      -0.4   78.5 / 83.8        -5.3   39.9 / 42.8        -2.9
``req_ready``       141.4 / 141.7      -0.3   265.3 / 265.4      -0.1   195.0 / 195.2      -0.2   94.0 / 94.1        -0.1
``ret_valid``       147.2 / 147.4      -0.2   268.8 / 268.9      0.0    195.4 / 195.7      -0.3   90.0 / 90.2        -0.2
``ret_data``        169.3 / 169.5      -0.2   281.0 / 281.0      0.0    178.4 / 178.4      +0.1   87.5 / 87.6        -0.1
``fill_tvalid``     394.5 / 394.5      +0.1   474.6 / 474.6      +0.1   43.6 / 43.6        0.0    13.8 / 13.8        0.0
``fill_tlast``      429.2 / 429.2      0.0    505.1 / 505.0      0.0    53.3 / 53.2        0.0    18.1 / 18.1        0.0
``fill_tdata``      435.1 / 435.0      +0.1   514.1 / 514.1      +0.1   41.6 / 41.6        0.0    11.6 / 11.6        0.0
``fill_tready``     342.2 / 342.6      -0.3   467.9 / 468.0      -0.1   140.6 / 140.6      0.0    66.2 / 66.2        0.0
``rst_core_n``      451.0 / 455.1      -4.1   561.9 / 566.6      -4.7   cut                       cut
``rst_fill_n``      621.6 / 625.7      -4.1   645.3 / 647.5      -2.2   cut                       cut
==================  =================  =====  =================  =====  =================  =====  =================  =====

(1) Sign-off lists no setup path of its own from ``ret_ready`` at SS, because
every register that it reaches has a worse path from inside the block. The
check then takes the port's slack on the flat layout, timed with the hand-off
SPEF and with the budgets counted from sign-off's reference registers, which
gives sign-off's own figures at the ports that sign-off lists.

The shift mode's slacks are given in the following table. They are the same
at both grades, whose shift modes differ only in the reset bounds.

=================  =================  =====  =================  =====  =================  =====  =================  =====
Port               Setup SS,          Diff   Setup FF,          Diff   Hold SS,           Diff   Hold FF,           Diff
                   parent / sign-off         parent / sign-off         parent / sign-off         parent / sign-off
=================  =================  =====  =================  =====  =================  =====  =================  =====
``scan_in``        2,754.3 / 2,754.2  +0.1   2,878.8 / 2,878.8  +0.1   61.5 / 61.4        +0.1   46.4 / 46.3        +0.1
``scan_out``       2,757.2 / 2,757.4  -0.2   2,826.9 / 2,827.0  -0.1   148.8 / 148.8      0.0    75.7 / 75.8        -0.1
``scan_en``        1,280.0 / 1,279.6  +0.4   2,165.6 / 2,165.8  -0.2   30.0 / 30.1        -0.1   8.3 / 8.3          0.0
=================  =================  =====  =================  =====  =================  =====  =================  =====

The reset bounds read 2.2 to 4.7 ps less slack in the parent than at
sign-off, because the arrival that they take away includes the clock port's
driver, which the model's insertion leaves out. The check ran 242 ports for
setup and 240 for hold in the func mode and 19 and 17 in the shift mode, at
each corner and grade, and none failed. It was seen to fail on a model whose
``req_valid`` setup arc was lowered by 6 ps (optimistic by 6.8 ps), on one
whose ``req_valid`` hold arc was lowered by 2 ps (optimistic by 2.1 ps at
FF), on parent constraints that left ``ret_ready`` untimed in the func mode,
and on the func model of release 1.3 at FF, which lacks the hold groups of
the resets and scan inputs (Liberty mapping warning STA-1111).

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
both clocks for each reset pin. A core reset alone lowers ``req_ready`` and
``ret_valid`` at once and ``fill_tready`` just after the next ``clk_fill``
edge (interface specification, sections 11.2 and 11.3).

6.4 Fill crossing
-----------------

The fill port runs on ``clk_fill`` and reaches the core through an asynchronous
FIFO. The only paths between the clocks are the FIFO's Gray pointers, its data
words read after the pointer has crossed, and the reset synchronizers. Each is
bounded to one core period (680 ps at 1.47 GHz, 625 ps at 1.6 GHz) with clock
latency ignored, and hold between the clocks is not checked. In the shift mode
the bounds start at the registers of each domain rather than at the clocks, so
that ``scan_en`` keeps its setup check at the other domain's registers. The
parent must treat the two clocks as asynchronous at the block's pins. A fill
beat is acted on within the bound of the interface specification, section
Crossing bound.

6.5 Crosstalk
-------------

Sign-off times every coupling capacitor as if its neighbour were quiet. The
block's own analysis (``make check-si``) bounds the coupling inside the
block. It extracts the block's layout with every coupling capacitor kept and
times both modes at SS and FF at both grades, with each coupling capacitor
counted twice on the late side and not at all on the early side, a further
shift on the wire arcs of every victim whose neighbour's edge is faster than
its own, and coupling capacitors held at factor 1 where the two nets'
switching windows cannot meet (design plan, section 10.4). A victim's shift
ends where its own edge has carried it further from its midpoint than its
held noise, the peak that all its neighbours can put on it while its driver
holds it (section 10.5.7). On the delivered layout every victim has a finite
shift or is a noise failure, whose held noise reaches half the supply: 3,419
to 4,117 victims a scene. A noise failure keeps a shift of one period of its
clock, so the refined analysis misses by thousands of picoseconds, and its
misses are listed in ``signoff/pending`` (section 8).

The parent constraints carry what the refined analysis takes from each
port's slack. For each grade, mode and corner the analysis writes the change
of every port's worst setup and hold slack from factor 1 to the refined
bound, and each parent file tightens the port's budget by it: an input's
``-max`` delay grows by the setup shift and its ``-min`` delay shrinks by the
hold shift, an output's ``-max`` delay grows by the setup shift and its
``-min`` delay shrinks by the hold shift, and a reset bound is cut by the
setup shift. Each such port has its own lines under a comment that gives
both shifts. A port whose paths meet a noise failure takes a shift of the
order of a clock period or more (314 of the 2,320 rows of the delivered
files exceed their grade's core period, the largest 28,428 ps at ``scan_en``
in the shift mode), which says that the
block gives no crosstalk bound there until the noise failures are fixed in
the layout. The models stay at
factor 1, because a model keeps one clock-to-output delay per corner and
cannot hold both sides.

The block's analysis sees only the block's own wires and their neighbours
inside the block. The parent must cover the coupling of its own wires beside
the block's pins and in the notch, where its buffers sit beside the block's
edge, the nets of those notch buffers, and any parent routing over the block
on M8 and above, which couples to the block's M7 wires and supply straps and
is not in the block's extraction. The glitch check (``make check-glitch``)
covers the block's clock, reset and scan-enable nets against the block's own
neighbours only, in the func and shift modes and in the change between them
with ``scan_en`` and the resets switching and the clocks held. The data
nets' held noise (``make check-noise-data``) is judged only against half the
supply, since their receivers have no immunity curve. A parent that switches
``scan_en`` or a reset while the clocks run is outside the mode-change scene.

7 Test
======

7.1 Chains
----------

The block has eight chains. Chains never mix clock domains, so shift needs no
lockup latch. The reset synchronizers are not on the chains. The chains are
given in the following table (scan chain report of the flow, on the layout of
run 30). The lengths equal those of commit 3445458.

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
table (picoseconds, timing of the shift mode in the sign-off of run 30). The
figures are the same at both grades, whose shift modes have the same clocks.
``scan_en`` is split into the SE pins of the 15,737 scan flip-flops and the
test enables of the 266 clock gates.

======================  ============  ============  ============  ============
Port group              Setup SS      Hold SS       Setup FF      Hold FF
======================  ============  ============  ============  ============
``scan_in[0:6]``        +2,705.0      +61.4         +2,844.5      +26.1
``scan_in[7]``          +2,801.5      +54.8         +2,878.8      +17.8
``scan_out[0:6]``       +2,633.9      +148.9        +2,816.8      +74.5
``scan_out[7]``         +2,784.4      +148.8        +2,874.5      +69.5
``scan_en`` to SE       +1,403.3      +30.1         +2,202.0      +8.3
``scan_en`` to gates    +1,279.6      +323.4        +2,165.8      +156.3
======================  ============  ============  ============  ============

Each scan input reaches its chain's first flip-flop through a port buffer and
then, on chains 1 to 7, two to four hold buffers of the flow's repairs, and on
chain 0 a pair of inverters of its timing repair (netlist of run 30).
``scan_en`` enters through a port buffer. The tree behind it is described in
the run record "Scan ports and scan enable in the shift mode", section 5.

The timing models free ``scan_en`` from the case analysis, so that it has
setup and hold arcs into the scan multiplexers and the clock-gate test
enables. At SS they ask for ``scan_en`` to settle 1,405 ps before a
``clk_core`` edge at the pin and to hold 212 ps after it, and to settle
1,256 ps before a ``clk_fill`` edge (at FF 625 ps and 147 ps for
``clk_core``), at a clock slew of 20 ps and a data slew of 10 ps, the larger
of the rising and falling figures. The setup figure at SS is more than one core period at
either grade, so the parent times ``scan_en`` at the shift period, as the
shift mode's SDC does. The hold figure is large because the enable reaches its pins much
earlier than the clock, which goes through about 270 ps of tree. A
``scan_en`` launched by the parent on the same clock edge must be delayed by
that much, or launched from the opposite edge. In a parent the scan ports
are timed with the shift models and the shift mode's parent constraints, in
which ``scan_in`` has its hold arc against its chain's clock (section 6.2).

8 Checks, estimates and open items
==================================

Release 1.8 rebuilt the layout from synthesis after the fill crossing's
change. Its release run (run 59, commit 40ce3ea) built it from a clean
checkout and checked the final layout and its GDS at both grades (placement,
routing, the power grid, DRC, and LVS labels on all 294 ports, among others),
with SIGNOFF PASS and the release bars at each, and ran the crosstalk
analysis and the glitch check (section 6.5).
``make handoff`` ran on that build, and all four of its checks passed, with
the following results.

- The abstract read back against the final DEF with all 294 pins equal, the
  notch free on all 30 layers, and no real shape in an open part of the L
  among 1,442,057 wire and via shapes.
- The view check found an arc or check at 261 ports in all four models (the
  31 unread request bits have none), the same 481 timing groups in each, each
  grade's two block SDC files in plain numbers with its own core period and
  its four bounds of one core period at that period, each of the eight parent
  files with its mode's clocks and its reset bounds derived from the period,
  and no path of this machine in any of the 21 files.
- The pin comparison found no difference from the pin and outline table of
  release 1.0, and 19 supply straps longer than in that table. They are nine
  ``VSS`` straps 31 nm longer at an end and the ten ``VDD`` straps of the
  east arm 64 nm longer at their north end, as in release 1.2 (section 4.1).
- The model comparison timed the four scenes of each grade in one session
  with the delivered parent constraints, and no port was optimistic beyond
  5 ps for setup or 1 ps for hold (section 6.2).

The pin comparison requires equal header, outline, notch and signal pins. A
supply strap must keep its layer and x extent, and each release 1.0 strap must
lie inside a strap of the same net, so a strap may grow longer at its ends.
Every such strap is printed by name. ``make check-parent`` routed R0, MX, MY
and R180 with 140 nets, no unrouted net and no router violation, joined all
46 M9 straps with the parent's Pad grid in each (section 4.1), and timed each
orientation (section 2.3).

The following are estimates, or were not checked, or stay open:

- The refined crosstalk analysis of ``make check-si`` (section 6.5) has a
  finite bound in every scene, but 3,419 to 4,117 victims a scene are noise
  failures that keep one period of their clock, so the refined figures miss
  by thousands of picoseconds, and ``signoff/pending`` lists the misses. With
  factors 2 and 0 alone the block misses setup at SS (-108.8 ps at 680 ps)
  and hold at FF (-15.3 ps).
- The glitch check finds no clock, gated or reset net and 42 scan-enable nets
  over the receivers' noise immunity, and ``signoff/pending`` lists the
  scan-enable nets. The held noise of 4,702 data nets reaches half the
  supply, and 9,686 more lie above the lowest characterized immunity and are
  not judged, since their receivers have no immunity curve. The SRAM clock
  pins are judged against the DC limit with no width credit, as estimates.

- Two mutants of the sign-off draw survive at each grade (28 of 30 caught).
  The ReLU select of lane 4's activation (``rtl/ntd_activate.sv`` line 26) was
  proved equal to the RTL, so it can never be caught (run record "Mutant proof
  of the hidden ReLU select"). The reset term of the codebook bank enable held
  at 1 (``rtl/ntd_cb_fetch.sv`` line 76) changes a result only where a core
  reset cuts a codebook write, which the interface specification allows
  either way, so no test can catch it. Apart from that write it is proved
  equal on the codebook fetch with its arbiter, with ``scan_en`` low (same
  record, section 6).
- SRAM timing, power and drop rest on typical-only views with a 10% derate and
  on the requirement's power figures, scaled by 680/625 at 1.6 GHz, so they
  are estimates.
- The drop at 1.47 GHz is 0.993% on ``VDD`` and 1.064% on ``VSS`` at the
  window's power (1.078% and 1.156% at 1.6 GHz) with ideal M9 straps. With
  the parent's Pad straps fed every 100 um it was 1.74% (1.89% at 1.6 GHz)
  by the project's own analysis of release 1.3's layout (``make
  parent-drop``, not run on this layout), and fed only at their ends it
  exceeds 3% (section 4.2). The Pad layer's resistance is not in the kit, and no
  design-rule deck ran on the parent's grid shapes.
- The model's setup check of ``ret_ready`` at SS is compared with the flat
  layout's timing by the project's own session, not with sign-off, which
  lists no path from that port at SS (section 6.2).
- The parent constraints give the reference arrivals and reset bounds of one
  corner, so each corner has a file of its own. The model check's parent has
  the block's pins as its ports, with the budgets' drivers and loads, and the
  parent check's notch buffers are driven from the block's own outputs.
- Global routing of release 1.8's layout left 15 overflowed gcell edges, and
  11 after the route stage's repair, each one track over the capacity that
  the router's layer adjustment leaves and none over the tracks that the
  blockages leave. Detailed routing ended with no violation.
- The sign-off DRC ran on 94 of the die's 468 windows. The kit has no LVS
  deck, so LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- The GDS holds the SRAMs as empty cells.
- Glitch power is not included.
