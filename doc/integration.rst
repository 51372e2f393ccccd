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

The figures in these notes are those of the layout of commit 3445458, which
sign-off run 7 passed. Each names the run or the command that gave it. Figures
through the SRAMs (timing, power and IR drop) are estimates, because the macros
have a typical view only.

``make handoff`` builds the views from the final database, checks them and
links them into ``build/ntd/handoff/`` with a file of SHA-256 sums. The views
are listed in the following table.

=================  ==================================================================
File               Contents
=================  ==================================================================
``ntd.gds``        merged layout. The SRAMs are empty cells, because the kit ships
                   them without layout.
``ntd.lef``        abstract of the L, written by the project's own script
``ntd_slow.lib``   timing model at SS, 0.63 V, 100 C
``ntd_fast.lib``   timing model at FF
``ntd.v``          netlist without supply pins, for timing and simulation
``ntd_pg.v``       netlist with ``VDD`` and ``VSS`` on the module and on every cell,
                   for LVS and power checks
``ntd.spef``       extracted parasitics. The kit has one set of extraction rules, so
                   the file serves both corners.
``ntd_func.sdc``   constraints of the functional mode, as written by the timing tool
``ntd_shift.sdc``  constraints of the scan shift mode, as written by the timing tool
=================  ==================================================================

Both netlists leave out the filler cells, which hold no devices, and keep the
tap cells. The SDC files give every port budget as a plain delay against a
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
the parent reach them. ``make check-abstract`` reads the abstract back into a
fresh database beside the final DEF and fails on any difference (runs,
hand-off views).

2.3 Orientation
---------------

The abstract allows R0, MX, MY and R180 (``SYMMETRY X Y``). Mirroring keeps
the M9 straps vertical and every pin on its edge of the L, but it moves the
notch, and the texture filter unit must move with it. R90 and R270 are not
allowed, because the straps would then run along M9's non-preferred direction.
Only R0 was timed and checked.

3 Pins
======

Signal pins are 0.024 um wide and 0.400 um deep, at a pitch of 0.192 um.
Pins on a horizontal edge use M5 and pins on the west edge use M4. The groups
are listed in the following table, with the span of their pin centres along
the edge and the pins' extent across it, from the abstract.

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
VDD    10      149.876 to 247.796      2.151 to 94.850, east arm
=====  ======  ======================  ========================================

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

==================================  ====================  =========================================
Item                                Value                 Source
==================================  ====================  =========================================
static drop, VDD                    0.71% (4.98 mV)       sign-off run 7, as run 6
static drop, VSS                    0.70% (4.92 mV)       sign-off run 7, as run 6
left for the parent grid            2.29% of the supply   3% less the block's 0.71%
power at the workload's activity    48.7 mW (TT)          sign-off run 7, as run 6
of which SRAM macros                29.1 mW, estimate     sign-off run 7
leakage                             2.5 mW (TT)           sign-off run 7
==================================  ====================  =========================================

The block's drop was computed with every M9 strap held at the supply along its
whole length. The parent's drop up to the straps therefore comes on top of it,
and must stay within the remaining 2.29%. Every strap must be fed, because the
block's figure assumes all 23 of each net. The SRAM power rests on the
estimates of the requirement (1.1, 0.7 and 1.8 mW per 256x64, 256x32 and
256x128 macro) and on typical-only views, so the power and the drop are
estimates. The activity comes from a simulation without cell delays, so glitch
power is left out.

5 Clocks
========

Each clock enters at its south pin and feeds one balanced tree. The parent
must balance its own registers that talk to the block against the block's
insertion delay. The insertion delays from the timing models are given in the
following table, at a port slew of 20 ps (rising edge, from the model's
``min_clock_tree_path`` and ``max_clock_tree_path``), with the mean arrival
at the registers from sign-off run 7.

==========  ======  ===============  ===============  =====================
Clock       Corner  Earliest (ps)    Latest (ps)      Mean at sign-off (ps)
==========  ======  ===============  ===============  =====================
clk_core    SS      350.3            396.1            386.5
clk_core    FF      191.1            220.3            210.7
clk_fill    SS      224.7            245.2            239.2
clk_fill    FF      126.0            138.4            132.1
==========  ======  ===============  ===============  =====================

The earliest and latest figures carry the 5% derates of the constraints. The
skew of the tree is 25.1 ps at sign-off, and the registers on port paths lie
within 8.3 ps of the mean at SS (sign-off run 7, limit 34 ps). The parent
balances against the mean, since the port budgets count from it.

The clock pins load the parent with 2.57 fF (``clk_core``) and 1.40 fF
(``clk_fill``) at SS, and 3.00 and 1.61 fF at FF. Driven by
``BUFx2_ASAP7_75t_R``, as the budgets assume, the ports see a slew of 24.8 ps
(``clk_core``) and 16.4 ps (``clk_fill``) at SS, and 12.3 and 8.1 ps at FF (a
timing session of the layout tool on the final database). The insertion delay
grows by about 0.2 ps for each picosecond of port slew (58 ps from 0 to 320 ps
at SS), so a slower parent clock must be timed with the model. Inside the block
the clock-pin slew is at most 31.8 ps at TT (sign-off run 7) and 54.5 ps at SS
(clock slew check, run 6), against 60 ps.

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

6.2 Timing models against the budgets
-------------------------------------

The models' setup and clock-to-output figures at the ports were compared with
the budgets and with the port slacks of sign-off run 7 (``make port-timing``
with ``SIGNOFF_RUN`` naming that run's output). The model figure is the worst of
the group at a clock slew of 20 ps, a data slew of 10 ps and the budget's
load. The slack that the model gives is 390 ps (587 ps) less the mean arrival
and the setup for an input, and 390 ps (587 ps) plus the mean arrival less the
clock-to-output for an output. The results at SS are given in the following
table (picoseconds).

===============  ==============  ============  ==============  ==========
Port             Model figure    Model slack   Sign-off slack  Difference
===============  ==============  ============  ==============  ==========
``req_data``     setup -117.2    120.6         98.3            22.4
``req_valid``    setup -61.8     65.2          37.1            28.1
``ret_ready``    setup -126.0    129.5         94.4            35.1
``req_ready``    output 635.0    141.5         129.7           11.7
``ret_valid``    output 632.7    143.9         130.1           13.7
``ret_data``     output 657.9    118.7         107.9           10.7
``fill_tdata``   setup -65.0     412.8         392.3           20.5
``fill_tvalid``  setup 6.6       341.2         320.5           20.7
``fill_tlast``   setup -69.7     417.5         396.3           21.2
``fill_tready``  output 454.2    372.0         366.2           5.8
===============  ==============  ============  ==============  ==========

The results at FF are given in the following table (picoseconds).

===============  ==============  ============  ==============  ==========
Port             Model figure    Model slack   Sign-off slack  Difference
===============  ==============  ============  ==============  ==========
``req_data``     setup -67.3     246.7         237.5           9.2
``req_valid``    setup -33.0     212.3         199.8           12.5
``ret_ready``    setup -59.7     239.0         222.6           16.4
``req_ready``    output 348.4    252.3         245.8           6.5
``ret_valid``    output 344.3    256.3         248.8           7.6
``ret_data``     output 334.5    266.2         260.7           5.5
``fill_tdata``   setup -47.6     502.4         490.9           11.5
``fill_tvalid``  setup -9.5      464.4         452.8           11.5
``fill_tlast``   setup -50.0     504.9         493.2           11.7
``fill_tready``  output 234.9    484.2         483.8           0.4
===============  ==============  ============  ==============  ==========

The model is optimistic by 6 to 35 ps, for two reasons. First, sign-off counts
an input budget from the late clock arrival at the reference register and an
output budget from its early arrival, each 5% away from the mean, which is 19.3
ps on ``clk_core`` and 12.0 ps on ``clk_fill`` at SS (10.5 and 6.6 ps at FF).
The comparison counts from the mean. On the outputs, sign-off then gives part
of this back as clock reconvergence pessimism, because the launching register
and the reference register share the upper tree. Second, the model leaves out
the input driver, which sign-off counts, and the model is read here at fixed
slews. After the derate share the inputs keep 3 to 16 ps at SS and under 6 ps
at FF. The largest is at ``ret_ready``, whose pin loads its driver with
4.18 fF, against 0.81 fF at ``req_valid`` and 0.96 fF at the worst
``req_data`` bit. How much of each remainder is the driver and how much the
slew was not measured port by port. The parent must therefore time the block
with its own derates and drivers, and keep the budgets, not the model's slack,
as the contract.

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
bounded to one core period (680 ps) with clock latency ignored, and hold between
the clocks is not checked. The parent must treat the two clocks as asynchronous
at the block's pins. A fill beat is acted on within 32 ``clk_core`` cycles of
its transfer with the decoder idle (interface specification, section Crossing
bound).

7 Test
======

7.1 Chains
----------

The block has eight chains. Chains never mix clock domains, so shift needs no
lockup latch. The reset synchronizers are not on the chains. The chains are
given in the following table (scan chain report of the flow, on the layout of
commit 3445458).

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
``scan_out`` then carries no meaning.

7.3 Scan timing
---------------

The current constraints hold ``scan_en`` constant by case analysis in both
modes (0 in func, 1 in shift), so it is timed in neither. The scan inputs and
outputs are bounded by 680 ps to the first or from the last flip-flop of their
chain, in both modes, without a hold check, and the functional ports are idle
in the shift mode. Timing of the scan ports and of ``scan_en`` in the shift
mode is being added to the constraints, and the figures of this section are to
be refreshed then.

The timing models free ``scan_en`` from the case analysis, so that it has
setup and hold arcs into the scan multiplexers and the clock-gate test
enables. At SS they ask for ``scan_en`` to settle 820 ps before a ``clk_core``
edge at the pin and to hold 423 ps after it, and 891 ps before a ``clk_fill``
edge (at FF 414 ps and 231 ps for ``clk_core``). The hold figure is large
because the enable reaches its pins much earlier than the clock, which goes
through about 390 ps of tree. A ``scan_en`` launched by the parent on the same
clock edge must be delayed by that much, or launched from the opposite edge.

8 Checks, estimates and open items
==================================

The following were checked on the layout of commit 3445458: the abstract read
back against the final DEF (all 294 pins, all 31 layers), an arc or check at
every read port in both models, both SDC files free of the budget helper, and
no path of this machine in any view (runs, hand-off views).

The following are estimates or were not checked:

- SRAM timing, power and drop rest on typical-only views with a 10% derate and
  on the requirement's power figures.
- The models are written from the func constraints. No model of the shift mode
  is delivered, and the scan port figures are to be refreshed with the shift
  constraints.
- Only R0 was timed and checked. The mirrored orientations follow from the
  abstract and were not placed.
- The abstract was read back by OpenROAD only. It was not placed or routed in a
  parent, so pin access from the parent's router is untried.
- The GDS holds the SRAMs as empty cells.
- Glitch power is not included.

The figures of these notes are to be refreshed on the final layout, once the
closure changes under way (routing, clock tree, placement and constraints)
have landed.
