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
abstract of commit b9f79cf (294 pins, 374 rows). Written again from the
release 1.0 build, it was identical. ``make check-pins`` passed on that
abstract and failed on a copy with ``req_valid`` moved one pin pitch east:

.. code-block:: text

   FAIL only in the table:    pin req_valid INPUT SIGNAL M5 152.832 95.350 152.856 95.750
   FAIL only in the abstract: pin req_valid INPUT SIGNAL M5 153.024 95.350 153.048 95.750
   pin table: 294 pins, 374 rows, 2 differences against tests/cases/pins_rel10.txt

6 Placement in a parent
=======================

``make check-parent`` placed the abstract in a 271.64 x 190.64 um parent in
R0, MX, MY and R180, 10 um from the die edge and moved 0.032 um east onto the
parent's M5 tracks. Without that move the pins stand off the tracks. It placed
98 buffers on row sites in the notch and asked OpenROAD's router for 140 nets
between them and the request and return pins. In every orientation the
router stopped before routing:

.. code-block:: text

   block MX, box 10.032 10.000 261.672 180.640, notch 161.880 10.000 261.672 84.790, pins on its north edge, x 162.876 to 189.564
   buffers placed: 98, outside the notch: 0
   [ERROR DRT-0073] No access point for u_ntd/req_data[0] (ntd).

Each notch pin can only be reached on M5 through its lane, because M4 and M6
are obstructed over it and the block has M4 wires there (for example at
y 95.436 um, next to the notch edge). The lane leaves 0.048 um between the
pin and the obstruction on each side. The obstructions between lanes are
0.072 um wide, so the router holds them to the 0.072 um spacing of wide
metal. Two copies of the abstract, made only to find the cause, confirm it.
With the strips between lanes narrowed to 0.024 um, every pin got access but
``req_valid``, whose western neighbour is the wide obstruction of the L.
With every layer's obstruction of the east arm ended 0.55 um short of the
notch edge, which the block's wiring does not allow, all four orientations routed with 0 unrouted nets, 0 buffers outside
the notch and 0 router violations. The abstract must therefore give each
notch pin 0.072 um of clearance on M5, which means obstructing the block's
real M5 shapes in the pin band rather than the whole L, or keeping the
neighbouring M5 tracks free there in the layout. That is left to the layout of
release 1.1, and ``check-parent`` fails until then.

7 Not checked
=============

Hold was not compared, because the models carry their own hold arcs and the
comparison used setup and recovery only. The shift mode has no model. The
parent had no power grid, so only the router's checks ran on it, and no
sign-off check. The placement did not reach routing on the real abstract.
