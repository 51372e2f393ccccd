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
and at 625 ps, each grade with its own parent constraints.

The budgets are timed at the block's pins, where they are defined. The
delivered budgets already assume a ``BUFx2_ASAP7_75t_R`` driving each input
pin (``set_driving_cell``), so the 270 ps input budget holds a driver's
delay, and the notch buffers and the parent's wires belong to the texture
filter unit's side of each budget. The input budget (``set_input_delay``,
-max 270 ps plus the late reference arrival, -min the early one) is the
arrival at each request pin, and the output budget (-max 270 ps less the late
arrival, -min less the early one) is the required time at each return pin.
Each budget is read from the parent constraints of that grade and corner, not
typed in. The parent's buffers and extracted wires give each request pin its
input edge, and each return pin its load in place of the constraints' 2 fF.

An input delay on the request pin itself cannot be used. The timing tool
seeds an internal pin's input delay as the start of a path, but it checks no
path at the pin where such a path starts, so a budget set on ``u_ntd/req_*``
left every request pin without a timed path (section 6). Each request budget
is therefore set on the output pin of that pin's buffer, less the delay of
the wire from there to the pin, for each edge and for -max and -min. The
session first sets the budget itself on the buffer's output, times the wire
from it to the pin, and then sets the budget less that wire's derated delay,
between 0.03 and 5.3 ps. The arrival at the pin is then the budget, and the
session fails where it differs from it by more than 0.005 ps.

The timing tool takes the slew at an internal pin from its delay calculator,
that is from the driving buffer and the extracted wire, and an input delay
only seeds an arrival. The session reads the four slews (rise and fall, max
and min) of every timed request pin before any budget of a grade is set and
again after the budgets and the cut, and fails where one differs in the third
decimal. No slew changed in any session. The path of ``req_valid`` in MX at
SS at 625 ps shows both the arrival and the slew.

.. code-block:: text

   Startpoint: u_drive_96/Y (internal path startpoint clocked by clk_core)
       Cap    Slew   Delay    Time   Description
                      0.00    0.00   clock clk_core (rise edge)
                    563.57  563.57 ^ input external delay
      5.16   44.52    0.00  563.57 ^ u_drive_96/Y (BUFx2_ASAP7_75t_R)
             44.68    1.53  565.10 ^ u_ntd/req_valid (ntd)
                            565.10   data arrival time
                    625.00  625.00   clock clk_core (rise edge)
      1.25   15.48    4.33  629.33 ^ clk_core (in)
                    -20.00  609.33   clock uncertainty
                    -29.22  580.12   library setup time
                            580.12   data required time
                             15.02   slack (MET)

The arrival is the 565.1 ps budget, and the pin's 44.68 ps slew is that of the
wire table (section 4).

The parent constraints are applied line by line. The following table gives
what becomes of each kind of line.

=====================================================  ==============================================
Lines                                                  Use in the parent
=====================================================  ==============================================
clocks, uncertainties, derates, clock driving cell     applied as written, on two clock ports that
                                                       the session adds to the parent
fill crossing                                          applied as written
clk_core budgets of the request and return ports       moved to the block's pins (the request budgets
                                                       by way of each buffer's output)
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
parent constraints, whose ports are the block's pins. There each input pin
is driven by the budget's driving cell at its pin's load and each output
drives 2 fF. ``make parent-timing`` runs that session once for each grade
before the orientations.

The target fails where a session ends with an error or a crash, where a
signal net has no extracted resistor or capacitance, where the timing tool
finds a net without parasitics, where the parent has other signal nets than
one for each request and return pin, where a request input has other than
one driver or a return output drives no buffer, where a parent constraints
line is not one of the kinds above or a budget is missing or given twice,
where the ``clk_core`` period of a file is not its grade's, where a path
from a return output still reaches a request input after the cut (section
5), where a request or return pin that the block reads has no timed setup or
hold path, no model-only figure, or a path that ends elsewhere than at the
pin, where a request pin's path starts elsewhere than at its buffer's output
or arrives other than at the budget, where a request pin's slew changes when
the budgets are set, where a session prints a warning that names no Liberty
file of the kit (the model-only session included), and on negative slack.
The 31 request bits that the hand-off netlist reads nowhere (``req_data[14]``,
``[15]``, ``[29:31]``, ``[46:47]``, ``[61:63]`` and ``[75:95]``) have no arc in
the models and are not timed. Their wires are measured.

2 Slack by port group
=====================

The worst slack of each port group is given in the following tables, in ps,
as the parent's figure and the model-only figure of the same pin (parent /
model-only). The figures are from ``make parent-timing THREADS=4`` on commit
2659fe9, with the views that ``make views`` wrote from the final layout of
release 1.3 and the routed parents that ``make check-parent`` wrote on commit
e8d9534, the same inputs as the version of section 3. Commit 6bbe21f gave the
same figures to the hundredth of a picosecond. Hold is the same at both
periods.

The slacks in R0 are given in the following table.

===========  ================  ================  ================  ================  ================  ================
Group        SS setup,         SS setup,         SS hold           FF setup,         FF setup,         FF hold
             680 ps            625 ps                              680 ps            625 ps
===========  ================  ================  ================  ================  ================  ================
req_valid    71.4 / 72.4       16.4 / 17.4       98.6 / 96.8       204.7 / 205.3     149.7 / 150.3     43.2 / 42.5
req_data     99.3 / 97.3       44.4 / 42.3       30.6 / 31.6       241.6 / 240.6     186.6 / 185.6     12.6 / 13.2
ret_ready    99.2 / 98.8       44.2 / 43.8       78.6 / 78.5       232.5 / 232.0     177.5 / 177.0     39.8 / 39.9
req_ready    131.1 / 141.4     76.1 / 86.4       203.4 / 195.0     260.4 / 265.3     205.4 / 210.3     98.2 / 94.0
ret_valid    146.6 / 147.2     91.6 / 92.2       195.3 / 195.4     268.4 / 268.8     213.4 / 213.8     90.2 / 90.0
ret_data     143.5 / 151.9     88.5 / 96.9       143.3 / 139.6     271.2 / 275.1     216.2 / 220.1     70.2 / 68.1
===========  ================  ================  ================  ================  ================  ================

The slacks in MX are given in the following table.

===========  ================  ================  ================  ================  ================  ================
Group        SS setup,         SS setup,         SS hold           FF setup,         FF setup,         FF hold
             680 ps            625 ps                              680 ps            625 ps
===========  ================  ================  ================  ================  ================  ================
req_valid    70.0 / 72.4       15.0 / 17.4       100.2 / 96.8      203.9 / 205.3     148.9 / 150.3     43.9 / 42.5
req_data     99.3 / 97.3       44.3 / 42.3       30.8 / 31.6       241.7 / 240.6     186.7 / 185.6     12.7 / 13.2
ret_ready    99.0 / 98.8       44.0 / 43.8       78.8 / 78.5       232.4 / 232.0     177.4 / 177.0     39.9 / 39.9
req_ready    131.2 / 141.4     76.2 / 86.4       203.4 / 195.0     260.7 / 265.3     205.7 / 210.3     97.9 / 94.0
ret_valid    146.1 / 147.2     91.1 / 92.2       195.9 / 195.4     268.1 / 268.8     213.1 / 213.8     90.5 / 90.0
ret_data     143.4 / 151.9     88.4 / 96.9       142.2 / 139.6     271.2 / 275.1     216.2 / 220.1     69.6 / 68.1
===========  ================  ================  ================  ================  ================  ================

The slacks in MY are given in the following table.

===========  ================  ================  ================  ================  ================  ================
Group        SS setup,         SS setup,         SS hold           FF setup,         FF setup,         FF hold
             680 ps            625 ps                              680 ps            625 ps
===========  ================  ================  ================  ================  ================  ================
req_valid    74.6 / 72.4       19.6 / 17.4       95.4 / 96.8       206.3 / 205.3     151.3 / 150.3     41.7 / 42.5
req_data     99.0 / 97.3       44.0 / 42.3       35.7 / 31.6       241.4 / 240.6     186.4 / 185.6     13.5 / 13.5
ret_ready    96.3 / 98.8       41.3 / 43.8       81.2 / 78.5       231.0 / 232.0     176.0 / 177.0     40.8 / 39.9
req_ready    131.0 / 141.4     76.0 / 86.4       203.5 / 195.0     260.5 / 265.3     205.5 / 210.3     98.1 / 94.0
ret_valid    143.4 / 147.2     88.4 / 92.2       198.3 / 195.4     266.7 / 268.8     211.7 / 213.8     91.8 / 90.0
ret_data     150.7 / 151.9     95.7 / 96.9       142.2 / 139.6     272.5 / 278.0     217.5 / 223.0     69.6 / 68.1
===========  ================  ================  ================  ================  ================  ================

The slacks in R180 are given in the following table.

===========  ================  ================  ================  ================  ================  ================
Group        SS setup,         SS setup,         SS hold           FF setup,         FF setup,         FF hold
             680 ps            625 ps                              680 ps            625 ps
===========  ================  ================  ================  ================  ================  ================
req_valid    74.5 / 72.4       19.5 / 17.4       95.5 / 96.8       206.3 / 205.3     151.3 / 150.3     41.8 / 42.5
req_data     98.8 / 97.3       43.8 / 42.3       35.9 / 37.2       241.4 / 240.6     186.4 / 185.6     13.4 / 13.5
ret_ready    96.8 / 98.8       41.8 / 43.8       80.7 / 78.5       231.2 / 232.0     176.2 / 177.0     40.6 / 39.9
req_ready    130.6 / 141.4     75.6 / 86.4       203.9 / 195.0     260.1 / 265.3     205.1 / 210.3     98.5 / 94.0
ret_valid    143.0 / 147.2     88.0 / 92.2       198.6 / 195.4     266.5 / 268.8     211.5 / 213.8     92.0 / 90.0
ret_data     150.5 / 151.9     95.5 / 96.9       142.0 / 139.6     272.6 / 278.0     217.6 / 223.0     69.5 / 68.1
===========  ================  ================  ================  ================  ================  ================

Every group meets setup and hold at both grades and both corners in every
orientation, and ``make parent-timing`` passes. The least setup slack is that
of ``req_valid`` at SS at 625 ps, 15.0 ps (MX) to 19.6 ps (MY) against 17.4
ps model-only, and the least hold slack that of ``req_data`` at FF, 12.6 to
13.5 ps against 13.2 to 13.5 ps. The request pins' setup and hold slack stays
within 5.1 ps of the model-only figure, because the arrival is the budget in both and only
the setup or hold time at the pin's edge differs. The return pins lose up to
12.0 ps of setup slack at SS to the parent's load.

3 Edge and load at the pins
===========================

The spread over the pins of each orientation is given in the following
table, at 625 ps, for setup. The request pins' slew is the edge that the
buffer and wire give the pin, the return pins' load the capacitance of the
extracted wire and the buffers' pins, and the difference is the model-only
setup slack less the parent's (a positive figure is slack lost in the
parent).

======  ======  =================  ==================  ================  =================
Orient  Corner  Request slew (ps)  Request diff. (ps)  Return load (fF)  Return diff. (ps)
======  ======  =================  ==================  ================  =================
R0      SS      15.0 to 48.6       -2.8 to 3.1         2.50 to 7.22      0.6 to 11.0
MX      SS      15.2 to 47.1       -2.7 to 2.8         2.65 to 7.40      0.9 to 12.0
MY      SS      15.2 to 69.8       -2.4 to 5.1         2.56 to 7.10      0.7 to 11.6
R180    SS      14.7 to 58.8       -2.6 to 3.9         2.49 to 7.31      0.6 to 11.6
R0      FF      7.3 to 22.1        -1.4 to 0.9         2.65 to 7.43      0.4 to 5.3
MX      FF      7.4 to 21.8        -1.4 to 1.4         2.79 to 7.61      0.5 to 5.8
MY      FF      7.4 to 32.1        -1.3 to 1.7         2.70 to 7.31      0.5 to 5.6
R180    FF      7.1 to 29.2        -1.3 to 1.4         2.63 to 7.52      0.4 to 5.7
======  ======  =================  ==================  ================  =================

In the model-only session a request pin's arrival is the budget plus the
driving cell's delay at the pin's load, and its edge is that cell's at that
load. In the parent the arrival is the budget alone and the edge is the
parent's. A slower edge raises the pin's setup time, and the driving cell's
load term, which the parent does not add, offsets it, so the difference is
-2.8 to 5.1 ps. Every return pin drives 2.5 to 7.6 fF in place of 2 fF, and
its slower output costs 0.4 to 12.0 ps. The largest request differences,
5.1 ps at ``req_data[2]`` in MY and 3.9 ps at ``req_data[4]`` in R180, are at
the pins with the slowest edges (69.8 and 58.8 ps), whose buffers stand 29.4
and 27.9 um from them.

The version before this one set the input budgets at each notch buffer's
input, so the arrival at the pin was the budget plus the buffer's whole
delay. At SS at 625 ps ``req_valid`` then missed by 33.1 to 39.7 ps in R0 and
MX and by 18.8 to 19.8 ps in MY and R180, and ``ret_ready`` by 1.6 to 9.2 ps
in MX, MY and R180 (commit e5f22b5). Those misses came from counting the
budget's driver twice, 31.4 to 70.3 ps at SS over the request pins, and not
from the interface, which meets its budgets with 15.0 ps or more at the same
pins here.

4 Wires
=======

The parent's wires are the texture filter unit's side of the budgets. Their
delay and the slew at the end of each wire are given in the following table,
at SS, without derates (ps). For the request groups each wire runs from a
buffer's output to the block's input pin, and its delay is what the parent's
routing takes of the unit's share of the input budget. For the return groups
each wire runs from the block's output pin to each buffer that it drives, and
takes its delay from the unit's share of the output budget. The delays at FF
are within 0.22 ps of those at SS, and the slews about half. The table is the
same, to the hundredth of a picosecond, as that of the version that timed the
budgets at the buffers, because the wires and their drivers did not change.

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

No wire of the parent takes more than 5.05 ps of the unit's side of a
budget, so the orientation matters through the load and slew that each wire
gives the model's pins, not through its delay. Mirroring in x (MY and R180) reverses the order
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
6bbe21f, and the missing budget again with the change of commit 2659fe9. The bad inputs are those of the version
before, copied by hand in a scratch folder of the build, and four new ones.
The run marked make used ``make parent-timing THREADS=4 PARENT_ORIENTS=R0
GRADES=ntd`` with the variable given, and the others a timing session started
by hand with the target's arguments and one input replaced.

===========================================================  ====================================================
Input                                                        Result
===========================================================  ====================================================
``parent_R0.def`` without the routing of ``to_req_data[5]``  make (``PARENT_DIR``): FAIL parasitics R0: net
                                                             to_req_data[5] has no extracted wire
slow model without the setup arc of ``req_data[5]``          FAIL slack R0 SS ntd setup: u_ntd/req_data[5] has
                                                             no timed path, and the group timed on 64 of 65 pins
slow model without the output arcs of ``ret_data[4]``        FAIL slack R0 SS ntd setup: u_ntd/ret_data[4] has
                                                             no timed path, and the same for hold
parent constraints without the input -max budget             FAIL constraints ntd SS: no clk_core input -max
                                                             budget, and no grade timed
parent constraints of 680 ps given for 625 ps                FAIL constraints ntd SS: clk_core period 680 ... not
                                                             625
the 625 ps constraints with a 500 ps period, given for       FAIL slack R0 SS ntd_1g6 setup on every group, from
500 ps (negative slack)                                      -33.4 ps (ret_valid) to -108.6 ps (req_valid)
script with the budgets set on the request pins themselves   FAIL slack ... has no timed path at all 67 request
                                                             pins for setup and hold (140 failures)
script without the wire's delay taken off the budget         FAIL arrival R0 SS ntd setup: u_ntd/req_data[0]
                                                             arrives at 565.289 ps, not at its budget 565.100
                                                             ps, and the same at every request pin
script with 20 fF set on ``req_valid``'s net after the       FAIL slew R0 SS ntd: u_ntd/req_valid slews 35.073
first slew reading                                           28.344 34.054 27.558 without its budget, 152.376
                                                             108.767 151.486 108.106 with it
===========================================================  ====================================================

The missing budget first ended the session with a Tcl error in the wire
table, which still failed it. Commit 2659fe9 makes it a FAIL line. The other
checks of the version before (a spare net, a driver taken off, a buffer
taken off, a SPEF without a net, an unknown port, a budget given twice, a
false path line) are unchanged and were not run again.

7 Run times
===========

``make parent-timing THREADS=4`` took 51.7 s on commit 6bbe21f and 48.6 s on
commit 2659fe9, about 3 s for the two model-only sessions and 11 to 13 s for
each orientation, which is one extraction and two timing sessions.

8 Not checked
=============

- Only the func mode was timed. Scan shift, the fill port, the reset and scan
  pins and ``clk_fill`` have no path in this parent.
- The request budgets reach the pins through the buffer's output less the
  wire's timed delay. The timing tool's own handling of an input delay on an
  internal pin was read from its behaviour here (no check at the start pin,
  slew from the delay calculator) and not from its documentation.
- Coupling capacitance is grounded, and no crosstalk analysis ran.
- The clock ports drive the block's pins without wire, as in the parent of
  ``make check-models``. No parent clock tree was timed.
- The checks on a missing annotation report, partly annotated drivers, a
  wire with other than one timing arc, a path that ends elsewhere than at its
  pin and a wire path that the offset step cannot find were not seen to fail.
- The figures through the SRAMs inside the models are estimates, because the
  macros have a typical view only.
