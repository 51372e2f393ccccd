.. ============================================================================
.. model_context.rst : timing models and abstract checked inside a parent
.. ============================================================================

===============================================
Timing models and abstract checked in a parent
===============================================

1 Method
========

Each timing model was timed in a parent netlist that instantiates it, in
OpenSTA as OpenROAD runs it, with the block's func constraints read unchanged:
the ``BUFx2_ASAP7_75t_R`` driver on every input, 2 fF and 4 fF on the outputs,
the budgets, the uncertainties and the 5% derates. Each clock reaches one
register of the texture filter unit through a buffer whose early and late
delays are trimmed until that register's clock arrives exactly as at
sign-off's reference register on the flat layout. The constraints then count
every budget from it. Each port's worst setup or recovery slack was compared
with the per-port slack of a sign-off run of the same layout
(``make check-models``). All figures below are on the release 1.0 layout
(final DEF SHA-256 57ae9df7...), against the slack run
``signoff run signoff/ntd.toml --only slack -j 4`` of commit 28195ee on that
layout. It passed with 14.5 ps of setup and 8.6 ps of hold slack, as in run 13,
and wrote the per-port slack to ``timing/func/SS/sta.tsv`` and ``FF/sta.tsv``.

2 Causes
========

The parent of the previous comparison set the reference register's mean
arrival to the block's and derated one lumped delay. Its first run read the
release 1.0 models up to 20.5 ps optimistic at SS (``req_data[23]``) and
9.2 ps at FF. At ``req_data[23]`` at SS the paths of the parent and of a flat
session on sign-off's parasitics were taken apart stage by stage. The
difference splits as follows.

==========================================  ==========  ======================================
Part                                        SS (ps)     Measured as
==========================================  ==========  ======================================
reference register's late arrival           +9.7        411.5 in the parent, 421.3 flat
extraction of the model                     +9.3        flat slack 156.8 on the flow's SPEF,
                                                        147.5 on sign-off's
clock-pin load of the parent                +1.3        capture clock at the pin 6.45, 5.11 flat
input driver                                -0.1        2.94 in the parent, 2.86 flat
remainder of the model                      +0.3
total                                       +20.5       168.0 against 147.5
==========================================  ==========  ======================================

The reference part is not an error of the model. Sign-off counts an input
budget from the late arrival at its reference register, 30.1 ps after the
mean on ``clk_core`` at SS (19.2 ps on ``clk_fill``), because the real tree
spreads more than one derated delay. The parent now reproduces that arrival.

The extraction part is. The models were written from the flow's own SPEF,
whose net capacitances differ from sign-off's by 14.6% at the median. The
``req_data[23]`` input net has 12.36 fF there against 13.56 fF at sign-off,
and the clock nets less resistance. An OpenROAD extraction with the kit's
rules and the platform's via resistances reproduces sign-off's SPEF net for
net (equal capacitance and resistance on all 73,848 nets, same 647,535
segments).

At ``ret_ready`` the driver sees the real RC net at sign-off and a lumped
7.61 fF in the parent (+2.3 ps), but the model is pessimistic there by
5.4 ps on the larger slew, so the port stays within the bound.

At ``rst_core_n``, ``rst_fill_n`` and ``scan_in`` the func constraints bound
the port by 680 ps with clock latency ignored. Flat, that bound ends at the
register's pin. The model turns it into a recovery or setup arc against its
clock pin, which has already subtracted the tree. The parent therefore reads
the capturing register's early clock arrival as extra slack: 230.9 ps at
``rst_core_n`` at SS, whose worst endpoint is the ``clk_fill`` synchronizer
(mean arrival 251.4 ps), and 361.2 ps at ``scan_in[2]`` on ``clk_core``.

3 Fix
=====

The hand-off SPEF is now extracted in OpenROAD as sign-off extracts it
(``scripts/extract_spef.tcl``), and the models and the SDC views are written
from it. The flow keeps its own extraction for its report, in
``build/ntd/final.spef``. ``make check-models`` runs in ``make handoff`` and
fails where a port is optimistic by more than 5 ps. The ports bounded with no
clock latency may read up to the model's latest insertion delay more
(407.2 ps at SS, 244.2 ps at FF), which the integration notes give to the
parent.

4 Results
=========

The worst difference of each port group, parent slack less sign-off slack, is
given in the following table (ps, positive where the model is optimistic).
Column A is the release 1.0 views against the mean-arrival reference, B the
release 1.0 views against sign-off's reference, and C the new views against
sign-off's reference.

===============  ======  ======  ======  ======  ======  ======
Port group       A SS    B SS    C SS    A FF    B FF    C FF
===============  ======  ======  ======  ======  ======  ======
``req_data``     +20.5   +10.8   +2.1    +9.2    +4.4    +1.0
``req_valid``    +10.0   +0.2    +2.0    +5.0    +0.2    +0.9
``ret_ready``    +7.9    -1.8    +0.8    +2.6    -2.1    -0.5
``req_ready``    -15.7   -6.0    -3.4    -6.6    -1.9    -1.6
``ret_valid``    -16.1   -6.4    -3.7    -7.8    -3.1    -1.7
``ret_data``     -12.6   -2.9    -3.4    -5.3    -0.5    -1.5
``fill_tdata``   +8.9    +2.8    +2.0    +4.2    +1.2    +1.0
``fill_tvalid``  +7.8    +1.7    +2.0    +3.9    +0.9    +1.0
``fill_tlast``   +8.7    +2.6    +2.0    +4.1    +1.1    +1.0
``fill_tready``  -11.0   -4.9    -3.7    -5.1    -2.1    -1.7
ports failed     193     8       0       31      0       0
===============  ======  ======  ======  ======  ======  ======

The new views at SS, from ``make handoff THREADS=4``:

.. code-block:: text

   reference clk_core early 361.10 late 421.25 ps
   req_data[32]     input     147.6    145.5    2.1   12.4    694.3
   ret_valid        output    120.6    124.3   -3.7   29.2    690.6
   rst_core_n       input     668.6    437.7  230.9   21.0      8.0
   model context SS: 258 ports compared, 0 failed, bound 5.0 ps
   model context FF: 258 ports compared, 0 failed, bound 5.0 ps

The check failed on the release 1.0 views (``make check-models
VIEWS=...``, models regenerated from the flow's SPEF, which is bit for bit
the release 1.0 SPEF):

.. code-block:: text

   FAIL req_data[23]: parent slack 158.3 ps, sign-off 147.5 ps, optimistic by 10.8 ps, allowed 5.0 ps
   FAIL req_data[59]: parent slack 115.0 ps, sign-off 109.4 ps, optimistic by 5.6 ps, allowed 5.0 ps
   model context SS: 258 ports compared, 8 failed, bound 5.0 ps

The outputs stay pessimistic by 1.5 to 3.7 ps, because the parent derates
the model's clock-to-output arcs, which already hold the block's tree, and
finds no common clock path to give back.

5 Pins and outline
==================

``scripts/pin_table.py`` wrote ``tests/cases/pins_rel10.txt`` from the
abstract of release 1.0 (294 pins, 346 rows). That abstract
(SHA-256 cef22752...) is the one of the release 1.0 build, and the abstract
script of commit b9f79cf, run again on the release 1.0 layout, wrote it
again bit for bit. The table holds the header, the outline and notch, and
every pin shape. The obstructions were in its first version and are no
longer, because they follow the layout's metal and changed with the fix of
section 6.

``make check-pins`` requires equal header, outline, notch and signal pins.
Each supply shape of the table must lie inside a shape of the same pin with
the same layer and x extent, one for one, because release 1.1 moves the M5
straps and about nine ``VSS`` M9 straps will then reach 31 nm further at their
ends. Each longer strap is printed by name. The check passed on the new
abstract and on a copy with nine ``VSS`` straps made 31 nm longer, and failed
on a copy with ``req_valid`` moved one M5 track east and on one with a
``VSS`` strap shortened by 49 nm:

.. code-block:: text

   NOTE VSS: M9 57.396 2.151 58.996 168.489 in the table, M9 57.396 2.151 58.996 168.520 in the abstract
   pin table: 294 pins, 346 rows, 0 differences, 9 longer supply shapes against tests/cases/pins_rel10.txt

   FAIL req_valid: M5 152.832 95.350 152.856 95.750 only in the table
   FAIL req_valid: M5 152.880 95.350 152.904 95.750 only in the abstract
   pin table: 294 pins, 346 rows, 2 differences, 0 longer supply shapes against tests/cases/pins_rel10.txt

   FAIL VSS: M9 13.876 2.151 15.476 168.489 lies in no shape of the abstract with its layer and x extent
   FAIL VSS: M9 13.876 2.200 15.476 168.489 only in the abstract
   pin table: 294 pins, 346 rows, 2 differences, 0 longer supply shapes against tests/cases/pins_rel10.txt

6 Placement in a parent
=======================

``make check-parent`` places the abstract in a 271.64 x 190.64 um parent in
R0, MX, MY and R180, 10 um from the die edge and moved 0.032 um east onto the
parent's M5 tracks. Without that move the pins stand off the tracks. It
places 98 buffers on row sites in the notch and asks OpenROAD's router for
140 nets between them and the request and return pins, on M2 to M7.

6.1 Cause
---------

On the release 1.0 abstract the router stopped before routing in every
orientation:

.. code-block:: text

   block MX, box 10.032 10.000 261.672 180.640, notch 161.880 10.000 261.672 84.790, pins on its north edge, x 162.876 to 189.564
   buffers placed: 98, outside the notch: 0
   [ERROR DRT-0073] No access point for u_ntd/req_data[0] (ntd).

Each notch pin can only be reached on M5 through its lane, because M4 and M6
are obstructed over it and the block has M4 wires there (for example at
y 95.436 um, next to the notch edge). The lane leaves 0.048 um between the
pin and the obstruction on each side. The router takes an obstruction
without a design-rule width at its own width, and the strips between lanes
are 0.072 um wide, so it asks for the 0.072 um spacing of wide metal. Two
copies of the abstract made only to find the cause confirmed it: with the
strips narrowed to 0.024 um every pin but ``req_valid``, whose western
neighbour is the wide obstruction of the L, got access, and with the east
arm's obstructions ended 0.55 um short of the notch edge all four
orientations routed.

6.2 Fix
-------

``scripts/abstract_lef.tcl`` now reads every wire, via, special wire, pin and
cell shape of the final layout near the lanes and the outline. Each routing
layer's obstructions get a ``DESIGNRULEWIDTH`` equal to the widest real shape
within the layer's largest spacing (0.072 um on M4 to M7) of a lane or of the
outline, and never less than the layer's width. That is 0.024 um on M4 and M5
and the minimum width on every other routing layer. OpenROAD's LEF reader
keeps the value on each obstruction box, as the read-back of
``check-abstract`` shows. The same reading found real metal inside two lanes
of release 1.0: a ``ret_valid`` wire on the west track of the lane of
``req_data[55]`` and a ``_036341_`` wire on the east track of the lane of
``req_data[8]``, each 0.024 um from the pin. Their pieces inside the lanes
(seven rectangles) are obstructed again. Pins, outline and layout are
unchanged.

``check-abstract`` reads the same shapes from the final DEF into a fresh
database with the abstract and takes the open parts of each layer from the
abstract itself (the L less its obstructions and pins). It fails where a
real shape lies in an open part, or where a real shape within the layer's
largest spacing of an open part or of the outline is wider than the
obstruction's design-rule width (else the narrowest obstruction under it).
On the new abstract every check passed, with 1,336,860 wire and via shapes
read in about 70 s:

.. code-block:: text

   PASS  lanes            0 real shapes in the open parts of the L, 1336860 wire and via shapes read
   PASS  width M4         262 open parts, widest real shape within 0.072 um 0.024 um (fill_tdata[0]), design-rule width 0.024 um
   PASS  width M5         481 open parts, widest real shape within 0.072 um 0.024 um (clk_core), design-rule width 0.024 um
   abstract check: 0 failed

It failed on the release 1.0 abstract, and on a copy of the new one with the
M4 width set to 0.020 um:

.. code-block:: text

   FAIL  lanes            5 real shapes in the open parts of the L, 1336860 wire and via shapes read
         M5 ret_valid 163.536 88.848 163.560 95.388
         M5 _036341_ 154.608 95.472 154.632 95.580
   abstract check: 1 failed

   FAIL  width M4         262 open parts, widest real shape within 0.072 um 0.024 um (fill_tdata[0]), design-rule width 0.020 um
         M4 fill_tdata[0] width 0.024 over 0.020 at 0.000 73.392 0.381 73.416
   abstract check: 1 failed

6.3 Result
----------

With the new abstract, ``make check-parent THREADS=4`` routed all four
orientations with no violation, in 70 s:

.. code-block:: text

   parent R0: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   parent MX: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   parent MY: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations
   parent R180: 140 nets, 0 unrouted, 0 buffers outside the notch, 0 router violations

A copy of the script with the router's verbose output on gave, for MX,
``[INFO DRT-0199] Number of violations = 0.``, 1,840 um of wire and 1,256
vias. A copy of the new abstract with the design-rule widths removed and
everything else kept stopped in R0 with DRT-0073 at ``req_data[0]`` as
before, so the width is what gives the access.

``make handoff THREADS=4`` with ``SIGNOFF_RUN`` set to the slack run of
section 1 then passed all four of its checks on the release 1.0 layout in
4.5 minutes, with the new abstract (SHA-256 16c656d3...):

.. code-block:: text

   abstract check: 0 failed
   view check: 0 failed
   pin table: 294 pins, 346 rows, 0 differences, 0 longer supply shapes against tests/cases/pins_rel10.txt
   model context SS: 258 ports compared, 0 failed, bound 5.0 ps
   model context FF: 258 ports compared, 0 failed, bound 5.0 ps

The following table compares the two abstracts.

==========================================  ==============  ==============
Item                                        Release 1.0     New abstract
==========================================  ==============  ==============
design-rule width of the obstructions       none            0.018 to 0.040 um
real shapes in lanes                        5               0
orientations routed in the parent           0 of 4          4 of 4
router violations                           stopped         0
pins and outline against release 1.0        equal           equal
==========================================  ==============  ==============

7 Not checked
=============

Hold was not compared, because the models carry their own hold arcs and the
comparison used setup and recovery only. The shift mode has no model. The
parent had no power grid, so its M9 straps were not connected, and only the
router's own checks ran on it, with no sign-off check. Only request and
return pins were routed in the parent. The fill, clock and scan pins have
lanes and widths of the same kind but were not routed to. ``check-parent`` is not a
step of ``make handoff``.
