.. ============================================================================
.. port_boundary.rst : one buffer at each signal pin
.. ============================================================================

==========================
Port boundary of the block
==========================

1 Cause
=======

Release 1.0 put a buffer on each port with the layout tool's port-buffering
command and then left the buffers to repair, which sized them, swapped their
threshold and moved them toward their loads. Three inputs had no port buffer
of their own. On ``ret_ready`` and both reset pins the timing-driven global placer
had already left a buffer of its own, which the port-buffering command took
for a port buffer. That buffer stood 45.8 um from the ``ret_ready`` pin, so
the parent's driver saw 7.61 fF there, and the timing model was 52.7 ps
optimistic at the port at SS. The floorplan check of this record, run on the
final layout of release 1.0 with its extracted SPEF, gave the following lines.

.. code-block:: text

   FAIL  port_cells             256 ports not on one BUFx2_ASAP7_75t_SL {fill_tdata[0] (1 x BUFx2_ASAP7_75t_R)} ...
   FAIL  port_capacitance       worst input 7.61 fF at ret_ready, limit 1.44 fF, extracted wires
   FAIL  port_distance          worst 45.80 um at ret_ready, limit 5.00 um

The clock tree stage of the first layout of this work also left the root
buffer of ``clk_fill`` 29.2 um up its channel, where its pin loaded the parent
with 3.85 fF. In release 1.0 it had stood 2.6 um from the pin.

2 Fix
=====

Each signal pin now meets one ``BUFx2_ASAP7_75t_SL`` (plan, section 7.4). The
placement stage buffers every port after global placement, adds a port buffer
where a placer buffer had been taken for one, places each at the point of the L
nearest its pin, legalizes it, and fixes it. The buffers and their pin nets are
kept from repair. The clock tree stage moves each root buffer to its clock pin
after building the tree. The scheduler's ready register is held below its pin
during global placement. The floorplan check holds the rules on the placed
and the final layouts.

The fix was built in four steps, each on a layout of its own, at 4 threads
with ``make final views``, and each timed with ``signoff run signoff/ntd.toml
--only slack,electrical -j 4``. Release 1.0 was timed the same way on its own
build. The results are given in the following table. Every run passed both
checks. The slack figures are the sign-off run's ``setup_slack_ns`` and
``hold_slack_ns``.

===========  ========  ======================================  ========  ========
Layout       Commit    Change                                  Setup     Hold
===========  ========  ======================================  ========  ========
release 1.0  b9f79cf   none                                    +14.5 ps  +8.6 ps
A            00c2e96   ``BUFx2_ASAP7_75t_R`` at every pin      +9.2 ps   +9.7 ps
B            0b05031   clock roots at their pins               +15.3 ps  +9.7 ps
C            e50c35f   SLVT port buffer                        +9.3 ps   +10.8 ps
D            950e285   ready register held at its pin          +8.0 ps   +8.4 ps
===========  ========  ======================================  ========  ========

The worst setup path of every layout lies inside a lane (lane 0's interpolator
in A, lane 1's dot product in B, lane 3's dot product in C, lane 2's dot
product in D), as it did in release 1.0 (lane 4's interpolator). None of them
touches a port, and they move by up to 7.3 ps between layouts that differ only
at the ports. The change from 14.5 to 8.0 ps is therefore that of a new
placement, and is not caused by the boundary. Layout D was built twice, once
before a setting was renamed and once from commit 950e285, and both gave the
same final DEF bit for bit.

Between A and C the port paths of ``req_valid`` and ``ret_ready`` lost 10 to
38 ps against release 1.0, because the fixed buffer at the pin drives the
whole net toward the scheduler. In C the ``req_valid`` buffer drove 9.8 fF to
the accept gate, which stood between the pin and the scheduler's ready
register 130 um west, where release 1.0's BUFx3 had driven 6.2 fF from 4 um
inside. The SLVT cell takes 36.8 ps into 10 fF at SS, against 55.7 ps for the
RVT cell. Holding the ready register at the pin in D brought the accept gate
with it, and the buffer then drove 5.4 fF. From C to D the
slack at SS rose on ``ret_ready`` from 67.0 to 120.9 ps, on ``req_data`` from
94.0 to 149.6 ps and on ``ret_valid`` from 106.3 to 153.1 ps.

3 Results
=========

The boundary of each port group is given in the following table, from the
floorplan check on the final layouts with their extracted SPEF. Load is the
larger of SS and FF for an input pin, and distance is the worst of the group
along x plus y from the pin's centre to the cell's pin.

===============  ====  ======================  =========  =========  ========  ========
Group            Pins  Cell, release 1.0       Load 1.0   Load D     Dist 1.0  Dist D
===============  ====  ======================  =========  =========  ========  ========
``req_valid``    1     BUFx3, SLVT             1.12 fF    0.81 fF    4.00 um   2.12 um
``req_data``     65    BUFx2, RVT and LVT      0.91 fF    0.91 fF    3.04 um   2.39 um
``ret_ready``    1     BUFx2, SLVT             7.61 fF    0.75 fF    45.80 um  2.04 um
``fill_tvalid``  1     BUFx3, RVT              0.69 fF    0.67 fF    1.09 um   1.63 um
``fill_tlast``   1     BUFx2, RVT              0.64 fF    0.70 fF    1.20 um   1.47 um
``fill_tdata``   128   BUFx2 and BUFx4, RVT    1.17 fF    0.85 fF    4.55 um   2.21 um
``rst_core_n``   1     BUFx8, RVT              2.10 fF    0.73 fF    18.05 um  2.12 um
``rst_fill_n``   1     BUFx3, RVT              2.13 fF    0.76 fF    15.43 um  2.53 um
``scan_en``      1     BUFx5, RVT              0.79 fF    0.72 fF    2.21 um   2.14 um
``scan_in``      8     BUFx2 and BUFx3, RVT    0.82 fF    0.86 fF    2.69 um   3.07 um
``req_ready``    1     BUFx2, SLVT                                   5.04 um   2.02 um
``ret_valid``    1     BUFx2, SLVT                                   16.41 um  2.05 um
``ret_data``     40    BUFx2, RVT                                    2.98 um   2.36 um
``fill_tready``  1     BUFx6f, RVT                                   1.69 um   1.22 um
``scan_out``     8     BUFx2, RVT                                    2.72 um   2.77 um
``clk_core``     1     BUFx12, LVT, root       1.78 fF    1.44 fF    5.66 um   2.74 um
``clk_fill``     1     BUFx12, LVT, root       1.43 fF    1.43 fF    2.61 um   2.77 um
===============  ====  ======================  =========  =========  ========  ========

In layout D every signal port meets one ``BUFx2_ASAP7_75t_SL``, and each clock
pin the ``BUFx12_ASAP7_75t_L`` root of its tree. The 31 unread request bits
meet no cell.
The pins, the die outline and the macro placements in layout D's final DEF
equal those of release 1.0 byte for byte.

The worst sign-off slack of each port group is given in the following table,
in picoseconds, for release 1.0 and layout D. The request, return, fill and
reset groups are those of the func mode, and the scan groups those of the shift
mode. The figures are the worst of the rows of each run's ``sta.tsv`` that
start or end at a port of the group. Reset slack is that of the recovery
check.

===============  ========  ========  ========  ========  ========  ========  ========  ========
Group            Setup SS  Setup SS  Setup FF  Setup FF  Hold SS   Hold SS   Hold FF   Hold FF
                 1.0       D         1.0       D         1.0       D         1.0       D
===============  ========  ========  ========  ========  ========  ========  ========  ========
``req_valid``    50.0      24.8      202.2     187.6     60.3      58.7      30.9      29.1
``req_data``     109.4     149.6     242.1     258.1     25.0      26.2      10.6      16.0
``ret_ready``    105.2     120.9     232.7     241.1     68.0      60.8      34.3      29.9
``req_ready``    124.9     154.5     241.0     272.4     179.4     165.0     95.5      82.0
``ret_valid``    124.3     153.1     252.1     265.9     211.9     165.5     110.5     84.9
``ret_data``     213.5     166.2     309.7     284.2     114.7     138.9     50.7      65.5
``fill_tvalid``  348.1     357.8     463.8     467.2     53.1      44.3      14.5      11.2
``fill_tlast``   382.9     424.1     486.4     503.0     71.2      39.6      26.5      12.0
``fill_tdata``   380.1     393.8     484.7     489.6     36.4      36.6      9.2       11.8
``fill_tready``  402.8     412.8     494.3     496.8     131.6     125.1     62.7      61.3
``rst_core_n``   437.7     437.5     561.2     558.9
``rst_fill_n``   606.3     595.7     643.9     636.1
``scan_in``      2,670.0   2,681.8   2,831.0   2,836.7   49.8      44.4      12.3      11.8
``scan_out``     2,541.8   2,704.7   2,771.8   2,828.8   185.8     142.5     84.3      62.8
``scan_en``      1,598.1   1,145.0   2,285.1   2,045.8   45.0      90.8      15.6      34.4
===============  ========  ========  ========  ========  ========  ========  ========  ========

Every budget is met at both corners. Three groups lost setup slack at SS.

- ``req_valid`` ends at the enable of the request stage's clock gate, whose
  clock pin sits high in the tree. In layout D that pin is clocked 245.5 ps
  ahead of the budget's reference register, against 209.7 ps in release 1.0,
  while the data takes 53.1 ps from the pin to the enable, against 59.2 ps.
  The loss comes from the clock tree, not from the boundary.
- ``ret_data`` loses 47 ps on its worst bit, where repair left the ``INVx1``
  between the return register and the port buffer driving 10.8 fF, since the
  path meets with room.
- ``scan_en`` loses 453 ps of its 2,000 ps budget's margin in the shift mode.
  The port buffer takes 21.0 ps where the BUFx5 took 53.6 ps, but the worst
  path behind it passes 16 cells, two of them hold buffers, against 13 in
  release 1.0 (the layout tool's timing of the shift mode on each layout).

The sign-off command's clock check also passed on layout D, in a run of
``--only slack,electrical,clocks`` that gave the same slack, with the port
registers within 11.1 ps of the mean clock arrival. ``make port-timing`` on
that run and layout D's timing models gave the difference between the model's
slack and sign-off's at ``ret_ready`` as 10.5 ps at SS and 5.2 ps at FF,
against 52.7 and 26.8 ps in release 1.0. The following lines are from its
report at SS.

.. code-block:: text

   port         dir    budget arrival   model   slack signoff   diff   ocv   rest
   req_data     input     390   395.8  -186.8   181.1   149.6   31.5  19.8   11.7
   req_valid    input     390   395.8   -59.6    53.9    24.8   29.0  19.8    9.2
   ret_ready    input     390   395.8  -137.2   131.4   120.9   10.5  19.8   -9.3

With the ready register held at its pin, its paths from the registers that
feed it keep 109.1 ps at SS, and its paths into the configuration decoder keep
152.9 ps or more, by the layout tool's timing of layout D on the extracted
SPEF with the func constraints.

4 Check
=======

``make check-floorplan`` was run on a copy of layout D's final DEF with three
faults put in by hand: the ``req_valid`` buffer moved 20 um south, a second
``BUFx2_ASAP7_75t_SL`` added to the ``ret_ready`` net, and the ``req_data[0]``
buffer changed to a BUFx4. Without a SPEF the check estimates the wires from
placement. It failed with the following lines.

.. code-block:: text

   FAIL  port_cells             2 ports not on one BUFx2_ASAP7_75t_SL {req_data[0] (1 x BUFx4_ASAP7_75t_SL)} {ret_ready (2 x BUFx2_ASAP7_75t_SL)}, 31 inputs unread
   FAIL  port_capacitance       worst input 4.45 fF at req_valid, limit 1.44 fF, estimated wires
   FAIL  port_distance          worst 22.11 um at req_valid, limit 5.00 um
   3 checks failed

On layout D itself, with its extracted SPEF, the same check gave the
following lines.

.. code-block:: text

   PASS  port_cells             0 ports not on one BUFx2_ASAP7_75t_SL , 31 inputs unread
   PASS  port_capacitance       worst input 0.91 fF at req_data[41], limit 1.44 fF, extracted wires
   PASS  port_distance          worst 3.07 um at scan_in[3], limit 5.00 um

5 Not checked
=============

The layouts of this record were built at 4 threads. The release is built at
8, which gives another placement, so its boundary and port slack must be read
again from its own floorplan check and sign-off run. Only the slack and
electrical checks of the sign-off command ran on these layouts, and DRC, LVS,
the power grid and the static drop were not run. On layout D every check of
``make checks`` passed, and so did ``check-abstract`` and ``check-views`` on
its views and GDS. The integration notes still give the models' figures at
the ports of release 1.0.
The clock lead of the request stage's gate, which sets the slack of
``req_valid``, was not worked on.
