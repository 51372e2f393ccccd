.. ============================================================================
.. parent_timing.rst : notch parent timed against the port budgets
.. ============================================================================

============================
Parent timing by orientation
============================

1 Method
========

``make check-parent`` places the abstract in R0, MX, MY and R180 in a parent
with 98 ``BUFx2_ASAP7_75t_R`` buffers on row sites in the notch, and routes
the 140 nets between them and the request and return pins on M2 to M7. Each
return output drives two or three buffers, and each buffer drives one request
input. ``make parent-timing`` (``scripts/parent_timing.tcl``) times these
routed parents with the func models, ``ntd_func_slow.lib`` at SS and
``ntd_func_fast.lib`` at FF, against the func parent constraints of each
grade and corner as delivered.

For each orientation one OpenROAD session extracts the routed DEF with the
platform's rules, ``rcx_patterns.rules`` of the ASAP7 platform, and the via
resistances of its ``setRC.tcl``, as the hand-off SPEF is extracted. The
parent's supply grid is not timed, so its two special nets are left out.
Two more sessions time the parent, one at SS and one at FF, each at 680 ps
and at 625 ps. Each grade is timed with its own parent constraints, in the
same session, and timing the 625 ps grade alone in R0 gave the same figures
to the hundredth of a picosecond.

The notch buffers stand for the texture filter unit's cells next to the
pins. A buffer that drives a request input is the unit's last cell, so the
input budget (``set_input_delay``, -max 270 ps plus the late reference
arrival, -min the early one) is set on that buffer's input pin. A buffer
that a return output drives is the unit's first cell, so the output budget
(-max 270 ps less the late arrival, -min less the early one) is set on its
input pin. Each budget is read from the parent constraints of that grade and
corner, not typed in. The request input's slack is that of its check at the
block's pin, on the path from its buffer's input, and the return output's is
the worst of its paths to the buffers that it drives.

The parent constraints are applied line by line. The following table gives
what becomes of each kind of line.

=====================================================  ==============================================
Lines                                                  Use in the parent
=====================================================  ==============================================
clocks, uncertainties, derates, clock driving cell     applied as written, on two clock ports that
                                                       the session adds to the parent
fill crossing                                          applied as written
clk_core budgets of the request and return ports       moved to the notch buffers' input pins
case analysis on ``scan_en``                           moved to the block's pin
loads of the outputs                                   skipped, the parent's wires and buffers load
                                                       the pins
fill budgets, reset bounds, scan exceptions            skipped, the parent leaves these pins open
any other line                                         FAIL
=====================================================  ==============================================

The routed parent has no clock ports, so the session adds ``clk_core`` and
``clk_fill``, each on a net to the block's pin without wire. The clocks,
their ``BUFx2_ASAP7_75t_R`` driver and the budgets then mean what they mean
in the parent of ``make check-models``. The driver gives ``u_ntd/clk_core``
a slew of 17.4 ps at SS and 8.5 ps at FF, where sign-off's port driver gives
17.3 and 8.6 ps.

The model-only slack of each port is timed in the parent session of ``make
check-models`` (``scripts/model_context.tcl``), with the same models and
parent constraints, whose ports are the block's pins. ``make
parent-timing`` runs that session once for each grade before the
orientations. Its setup and hold figures at ``req_valid``, ``ret_ready``,
``req_ready`` and ``ret_valid`` at 680 ps agree with the table of the
integration notes, section 6.2, to the tenth of a picosecond.

The target fails where a session ends with an error or a crash, where a
signal net has no extracted resistor or capacitance, where the timing tool
finds a net without parasitics, where the parent has other signal nets than
one for each request and return pin, where a request input has other than
one driver or a return output drives no buffer, where a parent constraints
line is not one of the kinds above or a budget is missing or given twice,
where the ``clk_core`` period of a file is not its grade's, where a path
from a return output still reaches a request input after the cut (section
5), where a
request or return pin that the block reads has no timed setup or hold path or
no model-only figure, where a request input's worst path starts elsewhere
than at its buffer's input, where a session prints a warning that names no
Liberty file of the kit (the model-only session included), and on negative
slack. The 31 request bits that the hand-off netlist reads nowhere
(``req_data[14]``, ``[15]``, ``[29:31]``, ``[46:47]``, ``[61:63]`` and
``[75:95]``) have no arc in the models and are not timed. Their wires are
measured.

2 Slack by port group
=====================

The worst slack of each port group is given in the following tables, in ps,
as the parent's figure and the model-only figure of the same port
(parent / model-only). The figures are from ``make parent-timing
THREADS=4`` on commit e5f22b5, with the views that ``make views`` wrote from
the final layout of release 1.3 (abstract SHA-256 f1d0f999..., models
defc021a... and 4d322664..., parent constraints 109de18f... and 8e00f003...
at 680 ps, 052184be... and 9224e7af... at 625 ps) and the routed parents that
``make check-parent`` wrote on commit e8d9534. Hold is the same at both
periods. The group's own worst model-only slack can lie at another pin, for
example 42.3 ps at ``req_data[74]`` for ``req_data`` at SS at 625 ps.

The slacks in R0 are given in the following table.

===========  ================  ================  ================  ================  ================  ================
Group        SS setup,         SS setup,         SS hold           FF setup,         FF setup,         FF hold
             680 ps            625 ps                              680 ps            625 ps
===========  ================  ================  ================  ================  ================  ================
req_valid    21.9 / 72.4       -33.1 / 17.4      142.0 / 96.8      180.8 / 205.3     125.8 / 150.3     64.4 / 42.5
req_data     65.7 / 97.3       10.7 / 42.3       66.2 / 31.6       225.2 / 240.6     170.2 / 185.6     29.2 / 13.5
ret_ready    56.5 / 98.8       1.5 / 43.8        116.1 / 78.5      211.9 / 232.0     156.9 / 177.0     57.6 / 39.9
req_ready    129.1 / 141.4     74.1 / 86.4       203.8 / 195.0     258.3 / 265.3     203.3 / 210.3     98.5 / 94.0
ret_valid    146.2 / 147.2     91.2 / 92.2       195.5 / 195.4     267.9 / 268.8     212.9 / 213.8     90.4 / 90.0
ret_data     141.4 / 151.9     86.4 / 96.9       144.1 / 139.6     269.1 / 275.1     214.1 / 220.1     71.1 / 68.1
===========  ================  ================  ================  ================  ================  ================

The slacks in MX are given in the following table.

===========  ================  ================  ================  ================  ================  ================
Group        SS setup,         SS setup,         SS hold           FF setup,         FF setup,         FF hold
             680 ps            625 ps                              680 ps            625 ps
===========  ================  ================  ================  ================  ================  ================
req_valid    15.3 / 72.4       -39.7 / 17.4      147.5 / 96.8      177.9 / 205.3     122.9 / 150.3     67.0 / 42.5
req_data     65.9 / 97.3       10.9 / 42.3       66.8 / 31.6       225.1 / 240.6     170.1 / 185.6     29.1 / 14.2
ret_ready    53.5 / 98.8       -1.6 / 43.8       118.9 / 78.5      210.4 / 232.0     155.4 / 177.0     58.8 / 39.9
req_ready    128.0 / 141.4     73.0 / 86.4       203.9 / 195.0     257.6 / 265.3     202.6 / 210.3     98.5 / 94.0
ret_valid    145.6 / 147.2     90.6 / 92.2       196.1 / 195.4     267.5 / 268.8     212.5 / 213.8     90.7 / 90.0
ret_data     141.5 / 151.9     86.5 / 96.9       143.1 / 139.6     269.2 / 275.1     214.2 / 220.1     70.5 / 68.1
===========  ================  ================  ================  ================  ================  ================

The slacks in MY are given in the following table.

===========  ================  ================  ================  ================  ================  ================
Group        SS setup,         SS setup,         SS hold           FF setup,         FF setup,         FF hold
             680 ps            625 ps                              680 ps            625 ps
===========  ================  ================  ================  ================  ================  ================
req_valid    35.2 / 72.4       -19.8 / 17.4      130.9 / 96.8      186.6 / 205.3     131.6 / 150.3     59.1 / 42.5
req_data     55.3 / 118.4      0.3 / 63.4        67.1 / 37.2       224.0 / 240.6     169.0 / 185.6     30.2 / 13.5
ret_ready    45.8 / 98.8       -9.2 / 43.8       125.8 / 78.5      206.1 / 232.0     151.1 / 177.0     62.5 / 39.9
req_ready    129.1 / 141.4     74.1 / 86.4       204.6 / 195.0     258.5 / 265.3     203.5 / 210.3     99.2 / 94.0
ret_valid    142.2 / 147.2     87.2 / 92.2       199.0 / 195.4     265.4 / 268.8     210.4 / 213.8     92.5 / 90.0
ret_data     149.0 / 162.2     94.0 / 107.2      142.7 / 139.6     270.4 / 278.0     215.4 / 223.0     70.2 / 68.1
===========  ================  ================  ================  ================  ================  ================

The slacks in R180 are given in the following table.

===========  ================  ================  ================  ================  ================  ================
Group        SS setup,         SS setup,         SS hold           FF setup,         FF setup,         FF hold
             680 ps            625 ps                              680 ps            625 ps
===========  ================  ================  ================  ================  ================  ================
req_valid    36.2 / 72.4       -18.8 / 17.4      130.0 / 96.8      187.1 / 205.3     132.1 / 150.3     58.6 / 42.5
req_data     58.5 / 118.4      3.5 / 63.4        67.5 / 37.2       223.7 / 240.6     168.7 / 185.6     29.6 / 13.5
ret_ready    47.2 / 98.8       -7.8 / 43.8       124.5 / 78.5      206.8 / 232.0     151.8 / 177.0     61.9 / 39.9
req_ready    129.2 / 141.4     74.2 / 86.4       204.5 / 195.0     258.6 / 265.3     203.6 / 210.3     99.1 / 94.0
ret_valid    142.0 / 147.2     87.0 / 92.2       199.3 / 195.4     265.4 / 268.8     210.4 / 213.8     92.7 / 90.0
ret_data     150.0 / 151.9     95.0 / 96.9       142.5 / 139.6     270.1 / 278.0     215.1 / 223.0     70.1 / 68.1
===========  ================  ================  ================  ================  ================  ================

Every group meets setup and hold at 680 ps in every orientation, and at FF at
625 ps. At SS at 625 ps ``req_valid`` misses its budget in every orientation,
by 33.1 ps (R0), 39.7 ps (MX), 19.8 ps (MY) and 18.8 ps (R180), and
``ret_ready`` misses in MX, MY and R180 by 1.6, 9.2 and 7.8 ps, so ``make
parent-timing`` fails. The return outputs lose 1.0 to 13.3 ps of setup slack at
SS, and 0.9 to 8.0 ps at FF, to the parent's wires and the buffers' load. Every hold slack of the
parent is above the model-only one, at the inputs by the buffer's delay.

3 Cost of the notch buffers
===========================

The cost of a request input is its model-only setup slack less the parent's.
The two inputs that miss at 625 ps are given in the following table, at SS at
625 ps, with the distance from the buffer's output pin to the block's pin
(Manhattan, between their centres), the load that the buffer drives, the
edge at its input, its delay and the wire's.

======  ==========  ==========  ========  ======  =======  ======  =====  ======  ==========  =====
Orient  Input       Buffer      Distance  Load    Edge in  Delay   Wire   Slack   Model-only  Cost
                                (um)      (fF)    (ps)     (ps)    (ps)   (ps)    (ps)        (ps)
======  ==========  ==========  ========  ======  =======  ======  =====  ======  ==========  =====
R0      req_valid   u_drive_96  28.6      3.89    43.9     48.3    1.17   -33.1   17.4        50.5
R0      ret_ready   u_drive_97  10.2      2.43    38.4     42.1    0.53   1.5     43.8        42.3
MX      req_valid   u_drive_96  28.7      5.16    45.9     53.2    1.53   -39.7   17.4        57.1
MX      ret_ready   u_drive_97  10.2      2.58    47.0     44.9    0.58   -1.6    43.8        45.4
MY      req_valid   u_drive_96  7.3       1.38    43.0     40.1    0.35   -19.8   17.4        37.2
MY      ret_ready   u_drive_97  18.5      4.40    42.3     48.5    1.93   -9.2    43.8        53.0
R180    req_valid   u_drive_96  7.3       1.46    38.0     38.9    0.34   -18.8   17.4        36.1
R180    ret_ready   u_drive_97  18.6      3.99    43.1     47.5    2.06   -7.8    43.8        51.6
======  ==========  ==========  ========  ======  =======  ======  =====  ======  ==========  =====

The cost falls into the following parts, for ``req_valid`` in R0 (rising
edge). The buffer's delays at no load were timed in a separate session on
the kit's slow Liberty with the same 1.05 derate.

====================================================================  =========
Part                                                                  ps
====================================================================  =========
buffer at no load from a sharp edge                                   17.24
edge of 43.9 ps at the buffer's input                                 15.15
load of 3.89 fF and its wire on the buffer                            15.93
load part of the budget's driving cell, in the model-only figure      -3.18
wire                                                                  1.17
setup time at the pin's 35.1 ps edge against 12.7 ps                  4.20
total                                                                 50.51
====================================================================  =========

The buffer is therefore the main cost, not the distance. Over the 67 timed
request inputs at SS the cost is 31.4 to 70.3 ps, 35.7 to 36.7 ps on average
for the buffers within 8 um of their pins in each orientation, and it grows
by 1.0 to 1.2 ps per um of distance. At FF the cost is 15.3 to 32.1 ps. The distance costs
``req_valid`` 13 to 21 ps in R0 and MX, where ``u_drive_96`` stands 28.6 um
from the pin, against MY and R180 at 7.3 um. It costs ``ret_ready`` 6 to 11
ps in MY and R180, where ``u_drive_97`` stands 18.5 um from the pin, against
R0 and MX at 10.2 um. With its buffer at 7.3 um, ``req_valid`` still misses
by 18.8 and 19.8 ps, because a buffer next to the pin costs about twice its
17.4 ps budget slack. ``ret_ready`` misses by 1.6 ps in MX with its buffer
at 10.2 um, where the edge at the buffer's input is 47.0 ps. The far buffers
of R0 and MX make ``req_valid``'s miss worse, but a nearer buffer would not
close it.

Two parts of this cost come from the method and not from the layout. The
budget's driving cell already holds a buffer's delay at no load, because the
timing tool adds only the load-dependent part of a driving cell's delay to
an input port's arrival. Counting the notch buffer's whole delay therefore
reads 17.2 to 21.4 ps (SS) and 9.0 to 9.6 ps (FF) less setup slack, and about
as much more hold slack, than the budget gives. The edge at the buffer's input
comes from the return output that drives it in this parent, 18 to 47 ps at
SS, while the budget's driving cell has a sharp edge. With both given back,
``req_valid`` would keep about 14 ps in MY and still miss by about 1 ps in R0
and 7 ps in MX. These three figures are estimates from the buffer's delays
at no load and were not timed as such.

The failing path of MX is the following.

.. code-block:: text

   Startpoint: u_drive_96/A (internal path startpoint clocked by clk_core)
                    565.10  565.10 ^ input external delay
             45.94    0.00  565.10 ^ u_drive_96/A (BUFx2_ASAP7_75t_R)
      5.16   44.52   53.18  618.28 ^ u_drive_96/Y (BUFx2_ASAP7_75t_R)
             44.68    1.53  619.81 ^ u_ntd/req_valid (ntd)
                            619.81   data arrival time

                    625.00  625.00   clock clk_core (rise edge)
      1.25   15.48    4.33  629.33 ^ clk_core (in)
                    -20.00  609.33   clock uncertainty
                    -29.22  580.12   library setup time
                            580.12   data required time
                            -39.69   slack (VIOLATED)

4 Wires
=======

The parent's wire delay to the notch pins and the slew at the end of each wire
are given in the following table, at SS, without derates (ps). For the request
groups each wire runs from a buffer's output to the block's input pin, and for
the return groups from the block's output pin to each buffer that it drives.
The delays at FF are within 0.22 ps of those at SS, and the slews about half.
The supply grid that ``make check-parent`` now adds left every signal route
as it was, and the table is the same as before it.

=========  =============  =====  ======================  ======================
Orient     Group          Wires  Delay min, mean, max    Slew min, mean, max
=========  =============  =====  ======================  ======================
R0         req_valid      1      1.11                    35.07
R0         req_data       96     0.03, 0.60, 1.92        9.70, 23.93, 48.61
R0         ret_ready      1      0.50                    24.25
R0         req_ready      3      0.42, 0.99, 1.94        38.87, 39.05, 39.36
R0         ret_valid      2      0.21, 0.30, 0.39        18.16, 18.18, 18.21
R0         ret_data       93     0.42, 1.32, 3.65        22.34, 35.39, 45.14
MX         req_valid      1      1.46                    44.68
MX         req_data       96     0.03, 0.64, 2.66        9.59, 24.00, 47.10
MX         ret_ready      1      0.56                    25.63
MX         req_ready      3      0.60, 1.54, 2.98        40.64, 40.97, 41.54
MX         ret_valid      2      0.30, 0.39, 0.48        19.59, 19.62, 19.65
MX         ret_data       93     0.39, 1.32, 3.61        21.37, 35.72, 47.25
MY         req_valid      1      0.33                    17.06
MY         req_data       96     0.04, 0.98, 3.52        10.31, 29.20, 69.83
MY         ret_ready      1      1.84                    39.73
MY         req_ready      3      1.23, 1.56, 1.84        39.63, 39.75, 39.86
MY         ret_valid      2      0.77, 0.95, 1.13        26.92, 26.99, 27.05
MY         ret_data       93     0.22, 1.08, 2.65        20.69, 33.55, 44.16
R180       req_valid      1      0.32                    17.45
R180       req_data       96     0.04, 1.13, 5.05        10.23, 29.13, 58.77
R180       ret_ready      1      1.97                    36.86
R180       req_ready      3      0.72, 1.03, 1.33        39.57, 39.66, 39.76
R180       ret_valid      2      0.75, 0.85, 0.96        27.58, 27.62, 27.66
R180       ret_data       93     0.20, 1.16, 2.89        19.80, 33.98, 46.23
=========  =============  =====  ======================  ======================

No wire of the parent takes more than 5.05 ps, so the orientation matters
through the load and slew that each wire gives the buffers and the model's
pins, not through its delay. Mirroring in x (MY and R180) reverses the order
of the pins along the edge, while the buffers keep their order along the
notch rows, so each orientation pairs other pins with near and far buffers.

5 The return-to-request loop
============================

In the check parent every return output reaches a request input through a
buffer in the same cycle. The first version of ``make parent-timing`` timed
that loop and failed it at SS at 625 ps, by 0.43 ps in R0 and 8.07 ps in MX.
No parent has such a path, because the texture filter unit's registers stand
between the two ports, and no budget covers it. The loop's slack follows from
the two budgets' slacks, the period and the parent's delay, and it is read
pessimistically because the models cannot give back the common part of the
block's clock tree that its launch and capture share. It is therefore no
longer timed or reported.

The session cuts it with ``set_false_path -through`` the return outputs
``-to`` the request inputs that the block reads. Before the cut the session
counts the request inputs that a path from a return output reaches (67, every
timed request input, in every orientation, corner and grade) and after it the
paths that are left, which must be none. The cut of one grade is lifted
before the next grade counts.

.. code-block:: text

   loop R0 SS ntd_1g6: 67 request inputs reached from the return outputs before the cut, 0 after

6 Failing inputs
================

Each check was seen to fail on a bad input, at SS in R0 at 680 ps (where the
real inputs pass), with the results of the following table, on commit
e5f22b5. The copies were made by hand in a scratch folder of the build. The
runs marked make used ``make parent-timing THREADS=4 PARENT_ORIENTS=R0
GRADES=ntd`` with the variable given, and the others a timing session
started by hand with the target's arguments and one input replaced.

===========================================================  ====================================================
Input                                                        Result
===========================================================  ====================================================
``parent_R0.def`` without the routing of ``to_req_data[5]``  make (``PARENT_DIR``): FAIL parasitics R0: net
                                                             to_req_data[5] has no extracted wire
parent SPEF without the ``*D_NET`` of that net               FAIL parasitics R0 SS: net to_req_data[5] of
                                                             u_drive_5/Y is not annotated
``parent_R0.def`` with a spare net                           FAIL nets R0: 141 nets for 140 request and return
                                                             pins
the same copy, with the driver of ``req_data[5]`` taken off  FAIL buffers R0: u_ntd/req_data[5] has 0 drivers
the same copy, with the buffers of ``ret_valid`` taken off   FAIL buffers R0: u_ntd/ret_valid drives no buffer
slow model without the setup arc of ``req_data[5]``          make (``MODEL_SS``): the model-only session warns
                                                             (STA-1111, setup group not found) and fails. By
                                                             hand: FAIL slack R0 SS ntd setup: u_ntd/req_data[5]
                                                             has no timed path
slow model without the output arcs of ``ret_data[4]``        FAIL slack R0 SS ntd setup: u_ntd/ret_data[4] has
                                                             no timed path, and the same for hold
slow model with a ``related_pin`` naming no pin              make (``MODEL_SS``): the model-only session crashes
                                                             and fails. By hand: two warnings (STA-1294,
                                                             STA-1216), signal 11, exit 139
model-only table without ``req_valid``'s setup figure        FAIL slack R0 SS ntd setup: u_ntd/req_valid has no
                                                             model-only slack
parent constraints without the input -max budget             FAIL constraints ntd SS: no clk_core input -max
                                                             budget
parent constraints with the input -max budget twice          FAIL constraints ntd SS: input -max budget given
                                                             twice
parent constraints with input budgets without ret_ready      FAIL constraints ntd SS: input -max budget ... names
                                                             other ports than the request pins
parent constraints with a false path from ``ret_ready``      FAIL constraints ntd SS: line ... not applied
parent constraints with a load on a port ``req_strobe``      FAIL constraints ntd SS: req_strobe ... matches no
                                                             pin of the block
parent constraints of 625 ps given for 680 ps                FAIL constraints ntd SS: clk_core period 625 ... not
                                                             680
script without the ``set_false_path`` of the cut             FAIL loop R0 SS ntd: 134 paths from a return output
                                                             to a request input after the cut
script without the cut and the input budgets                 FAIL slack R0 SS ntd setup: u_ntd/req_data[0] starts
                                                             at u_ntd/req_ready, not u_drive_0/A
===========================================================  ====================================================

Negative slack was seen on the real inputs at 625 ps (section 2).

7 Run times
===========

``make parent-timing THREADS=4`` took 47 to 54 s in four runs, about 3 s for
the two model-only sessions and 11 to 13 s for each orientation, which is one
extraction and two timing sessions. ``make check-parent THREADS=4`` took 44 s.
The run on commit e5f22b5 gave the same tables as the runs on commit 4031010
to the hundredth of a picosecond, and as the run on commit 71fbfe1, before
the supply grid reached the check parent, to the tenth.

8 Not checked
=============

- Only the func mode was timed. Scan shift, the fill port, the reset and scan
  pins and ``clk_fill`` have no path in this parent.
- The budgets were moved to the notch buffers as stated. The budget's own
  convention (a buffer at no load from a sharp edge inside the 270 ps) was
  not timed, and section 3 gives its effect as an estimate.
- Coupling capacitance is grounded, and no crosstalk analysis ran.
- The clock ports drive the block's pins without wire, as in the parent of
  ``make check-models``. No parent clock tree was timed.
- The checks on a missing annotation report, partly annotated drivers, a
  wire with other than one timing arc and a buffer with other than one input
  were not seen to fail.
- The figures through the SRAMs inside the models are estimates, because the
  macros have a typical view only.
