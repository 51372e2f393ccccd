.. ============================================================================
.. crosstalk_causes.rst : crosstalk bound misses by cause, and derived limits
.. ============================================================================

=====================================================
Causes of the crosstalk bound misses and data limits
=====================================================

1 Method
========

Release 1.5's layout misses its crosstalk bound (record "Crosstalk bound and
glitch screen", run 35) at 1,498 setup endpoints at 680 ps, 5,544 at 625 ps,
and at 79 to 784 hold endpoints by mode and corner. ``make si-causes`` sorts
each of these endpoints by cause and tables the stages that the bound slows.
It was run with ``SI_DIR``, ``SI_DEF`` and ``SI_SIGNOFF`` set to a build of
release 1.5 (its ``make check-si`` folder, final DEF and sign-off runs), so
it reads the same extraction, endpoint tables and reference registers as
run 35.

One session a grade and corner (``scripts/si_stages.tcl``, one thread, two
side by side) times every failing endpoint's worst path again at factor 1
and at the bound, stage by stage with input pins, slews and loads. The four
sessions took 7 min 24 s in all, and ``scripts/si_causes.py`` 20 s. Every
figure below comes from its report (``causes.rpt``) and endpoint table
(``causes.tsv``).

A stage is a driving cell's arc and its wire to the path's next pin. Its
change is the difference of that arc and wire delay between the two
factors, so that the changes of a path add up to its arrival change. The
worst path to an endpoint can take other arcs at factor 1 than at the bound
(at 43% of the setup endpoints at 625 ps), so the sessions keep four
factor-1 paths an endpoint, and each arc of a path at the bound is looked up
among every factor-1 path of that corner, mode and check. The clock part of
a miss is read from the clock arrivals that ``make check-si`` writes, at the
launch, capture and common pins of the path at the bound. It repeats the
timer's figure within 0.01 ps at 7,353 of the 7,356 failing endpoints
(setup and hold, both grades) where both factors take the same path, and the
other three differ by up to 13.4 ps.

2 Classes
=========

Each failing endpoint takes the first class whose rule holds, in the order
of the following table. Setup is judged at SS and hold at SS and FF, in
both modes, with the adjusted slack of ``make check-si`` (at setup the
shared clock path's coupling credit taken off).

=======  ===============================  ==========================================================
Class    Cause                            Rule
=======  ===============================  ==========================================================
port     Port budget and its reference    An input port starts the path or an output port ends it
         register
scan     Scan input timed in func         The endpoint is an SI or SE pin, in the func mode
gate     Clock-gate enable                The endpoint is a pin of an ICG cell
clock    Coupling on the clock paths      The endpoint meets once the change of the launch and
                                          capture clock arrivals and of the reconvergence credit
                                          from factor 1 to the bound, and at setup the credit taken
                                          off, is given back
weak     Weak driver on a long wire       The stages driven by cells of x2 or less on 20 um of wire
                                          or more, with the stages that their wires feed, change by
                                          at least the miss
other    Other                            None of the above
=======  ===============================  ==========================================================

The counts of each class are given in the following table, with the worst
adjusted slack in ps. Hold does not depend on the period, so its columns are
the same at both grades.

.. code-block:: text

   class   setup SS func        setup SS func        hold SS func  hold SS shift  hold FF func  hold FF shift
           625 ps               680 ps
   port       11  -106.55          3   -51.55          61 -39.53    121 -24.03      68 -27.87    160 -21.57
   scan        1  -264.78          1  -209.78           2  -3.43      0              32 -14.48      0
   gate       85  -185.46         47  -130.46           0             0               0             0
   clock    3630   -56.90       1069   -60.17          16 -17.94     18 -17.94     590 -23.09    622 -23.09
   weak      204  -131.19        186  -157.34           0             0               1  -5.74      1  -5.74
   other    1613  -212.34        192  -117.53           0             0               1  -8.97      1  -8.97
   all      5544  -264.78       1498  -209.78          79 -39.53    139 -24.03     692 -27.87    784 -23.09

No setup endpoint fails in the shift mode. Of the endpoints in classes other
than weak, 652 setup endpoints at 625 ps (721 at 680 ps) and 41, 27, 193 and
209 hold endpoints would also meet with the weak stages' change alone given
back, and 737 of the 1,613 other setup endpoints at 625 ps (139 of 192 at
680 ps) meet once both the clock's change and the weak stages' change are
given back.

The make-up of the median miss of each class at 625 ps is given in the
following table, in ps, for the func mode. The clock part at setup is
mostly the shared path's credit that the bound takes off (44.4 ps on the
worst path), and the rest is the change of the data stages that are not
weak drivers on long wires.

.. code-block:: text

   check     class  endpoints  adjusted  factor 1  clock part  weak stages  rest of data
   setup SS  port          11     -43.3      70.7       -44.9        -56.8         -10.8
   setup SS  scan           1    -264.8       9.3       -66.6       -197.5         -10.0
   setup SS  gate          85     -73.9      63.8       -42.3        -71.6         -20.2
   setup SS  clock       3630     -28.5      45.2       -46.9          0.0         -14.9
   setup SS  weak         204     -61.9      77.2       -44.3        -79.8         -14.4
   setup SS  other       1613     -75.0      33.8       -45.7        -27.9         -35.3
   hold FF   port          68     -21.3      26.5       -28.3        -18.8          -1.2
   hold FF   clock        590      -4.4      19.3       -19.8          0.0          -2.2
   hold FF   scan          32      -3.1      16.3       -16.4          0.0          -2.5

The one scan endpoint is run 35's worst path (``u_cb_fetch.direct[4]`` to
the SI pin of ``direct[2]``), whose six x1 and x2 stages change by 197.5 ps.
The port misses at hold count from the reference register of ``clk_core``
(``g_lane[3].u_lane.u_interp.landing_word_q[120]``), whose clock path leaves
that of the request registers three buffers below the root. A path from a
port earns no reconvergence credit, so the reference register's early shift
and the capture register's late shift both count in full.

3 Slowed stages
===============

Of the 21,020 stages on the failing setup paths at SS, 3,334 change by
10 ps or more. They are given by driver in the following table, with
medians at factor 1 and at the bound (slew in ps, wire in um, load in fF).

.. code-block:: text

   driver               count  change  slew at driver  slew at load    wire  coupling ratio  load
                                       f1      bound   f1      bound         f1     bound    f1     bound
   x1, x2 INV or BUF      882    23.4  107.5   147.2   109.8   150.0   44.6  0.59   0.74     12.81  17.74
   x1, x2 other cell     1278    17.6   88.5   116.9    88.4   117.7   24.1  0.61   0.75      5.60   8.06
   x3 and up             1174    16.8  103.0   137.0   107.6   138.9   72.5  0.62   0.77     25.44  34.40

The slowed stages by wire length are given in the following table.

.. code-block:: text

   wire (um)   stages  of which x1, x2  median change (ps)  largest (ps)
   0-10           325              325                12.2          42.0
   10-20          301              301                14.4          50.4
   20-40          933              760                19.5          60.5
   40-60          627              401                18.9          79.2
   60-80          495              236                21.9          61.2
   80-120         438              137                29.9          71.2
   120 and up     215                0                35.6          69.1

The fifteen worst stages, one a net, are given in the following table,
ranked by their own change (the part that the slew at their input hands on
taken off, section 4). Slews are in ps, loads in fF and wires in um.

.. code-block:: text

   own    whole  driver               slew driver   slew load     load          wire   layer  ratio       net
                                      f1     bound  f1     bound  f1     bound               f1    bound
   72.74  79.17  INVx1_ASAP7_75t_R    263.3  409.0  199.7  310.4  16.48  25.78   51.2  M5     0.81  0.90  net6116
   64.25  68.60  BUFx3_ASAP7_75t_R    244.7  363.4  235.6  346.6  43.43  65.05  194.7  M5     0.65  0.79  net7497
   63.48  75.42  INVx1_ASAP7_75t_R    163.3  275.8  163.9  276.7   9.55  16.70   42.8  M4     0.79  0.88  net7114
   63.42  72.13  OA332x1_ASAP7_75t_R  199.2  336.3  200.4  338.5  12.50  21.41   48.7  M7     0.80  0.89  _062410_
   62.37  71.08  OA332x1_ASAP7_75t_R  207.4  339.9  209.5  343.1  13.03  21.66   50.6  M5     0.80  0.89  _062398_
   61.11  68.20  BUFx4f_ASAP7_75t_R   269.0  372.6  293.1  401.7  63.88  88.90  234.8  M6     0.64  0.78  net6149
   58.35  72.82  NOR2x1_ASAP7_75t_R   154.6  255.4  154.9  256.0  12.40  20.40   53.1  M4     0.72  0.84  _018096_
   57.46  64.66  BUFx5_ASAP7_75t_R    238.2  321.4  265.2  371.7  69.31  94.27  223.0  M6     0.64  0.78  net8052
   57.32  72.40  INVx1_ASAP7_75t_R    154.6  253.6  155.0  254.2   8.75  14.68   41.7  M6     0.72  0.84  net7112
   57.32  69.13  BUFx3_ASAP7_75t_R    232.8  337.4  227.7  325.2  41.47  60.56  194.1  M5     0.61  0.76  net7498
   56.55  61.36  BUFx5_ASAP7_75t_R    227.7  326.2  202.7  294.8  66.51  96.30  220.5  M6     0.72  0.84  net8157
   56.48  66.37  BUFx4_ASAP7_75t_R    194.1  295.3  179.1  273.0  44.87  69.66  192.2  M7     0.71  0.83  net5894
   56.19  56.55  INVx4_ASAP7_75t_R    193.2  277.7  250.8  359.4  45.55  66.27  219.3  M5     0.58  0.74  net3231
   55.24  55.44  AND3x2_ASAP7_75t_R   157.3  268.1  169.6  290.1  18.41  32.30   85.5  M4     0.77  0.87  _018014_
   54.41  62.91  INVx1_ASAP7_75t_R    149.6  250.0  150.2  251.1   9.23  15.62   45.7  M4     0.73  0.85  net5314

The list is led by x1 and x2 cells on 40 to 90 um of wire and by x3 to x5
buffers and inverters on 170 to 235 um, every one with a slew of 150 to
270 ps at factor 1. At the bound several of them pass the top of the kit's
slew tables (320 ps).

4 Change per stage
==================

A least-squares fit over the 21,010 stages with a routed wire gives the
stage change as a driver term, a wire term and the slew handed on from the
stage before (correlation 0.97).

.. code-block:: text

   change = 7.02 ps/fF x coupling / drive + 0.021 x wire kohm x coupling fF + 0.189 x input slew change

With the input term taken off, a stage's own change follows its slew at
factor 1 and its coupling ratio (correlation 0.85).

.. code-block:: text

   own change = 0.229 x slew at the driver at factor 1 x coupling ratio

The change against slew at factor 1 is given in the following table, in ps.

.. code-block:: text

   slew (ps)   stages   mean    90%   largest
   0-25          6167    1.1    3.4      23.4
   25-50         6391    2.2    6.5      20.9
   50-75         4067    3.8   11.7      35.1
   75-100        2357    8.5   22.1      49.0
   100-150       1679   22.4   42.3      71.2
   150-200        259   34.5   50.4      75.4
   200 and up      90   48.6   61.4      79.2

The change against wire length is given in the following table, in ps.

.. code-block:: text

   wire (um)    x1, x2: stages  mean   90%  largest    x3 up: stages  mean   90%  largest
   0-10                 16726    1.6   4.7     42.0               22   1.8   4.7      4.7
   10-20                  806    9.8  18.0     50.4               31   2.5   4.0      9.1
   20-40                  917   20.2  35.7     60.5              315   9.8  15.3     20.2
   40-60                  440   26.2  43.8     79.2              409  11.0  16.9     27.9
   60-80                  248   29.7  47.7     61.2              340  15.8  28.3     37.8
   80-120                 141   35.1  49.6     71.2              393  24.2  46.4     62.4
   120 and up               0                                    222  32.9  53.9     69.1

5 Data slew limit and repair settings
=====================================

The limits are derived for the 625 ps grade, which holds at 680 ps too. A
stage may change by 2% of the period at the bound (12.5 ps). The failing
paths hold a median of 9 data stages, so a path whose every stage sat at
that budget would move by 18% of the period. Budgets are held at the 90th
percentile of the stages' figures, and the ranges of the kit's tables at
the 99th.

The slew that the repair aims at is the one at which a stage of the 90%
coupling ratio (0.65) changes by the budget, 12.5 / (0.229 x 0.65) = 84 ps.
The limit in the constraints keeps every slew at the bound inside the range
over which the kit's cells are characterized (5 to 320 ps). At the bound the
slew at a stage's load is 1.60 times that at factor 1 (99%). A faster
neighbour can act as a factor of 3.9 (plan, section 10.4), which extends
that growth in proportion to 2.74, so the limit is 320 / 2.74 = 115 ps. The
repair's slew margin takes it to the aim, 1 - 84.5 / 115 = 27%, rounded up
to 30%. The bound adds the coupling once more to a net's load, 44% of the load
at the 99% coupling ratio of 0.78 (0.78 / 1.78), so a capacitance margin of
45% keeps the load at the bound inside each cell's maximum capacitance, which
in the kit is the top of its load table.

The driver's slew does not show the coupling that sits behind the wire's
own resistance. That term, 0.5 *r c* *L*\ :sup:`2`, is 0.00491 ps/um\ :sup:`2`
at the 90% coupling and resistance of wires of 20 um or more (0.143 fF and
68.5 ohm a um), and takes half the budget at 35 um. At the slew aim an x1
repeater drives at most 4.7 fF (18.1 ps a fF at factor 1) and an x2
10.8 fF (7.8 ps a fF). By the driver term of the fit, their own change at
90% coupling reaches the budget at 12 and 25 um of wire. The slew aim keeps
an x1 off any long wire. An x2 can still reach the wire limit, where the
driver term gives 7.02 x 0.143 x 35 / 2 = 18 ps at 90% coupling, against
the 12.5 ps that the slew fit allows it, so the two fits bound the x2 case
only within about 40%.

The derived settings are given in the following table beside the flow's
present ones.

============================================  ==========  ===========
Setting                                       Derived     Present
============================================  ==========  ===========
Data slew limit, both modes, SS               115 ps      320 ps (library default)
Repair slew margin                            30%         20%
Repair capacitance margin                     45%         20%
Repair wire length                            35 um       80 um
Clock-path slew limit                         60 ps       60 ps
============================================  ==========  ===========

Of the 73,395 signal nets of release 1.5's layout, 3,782 are routed longer
than 35 um, 2,411 longer than 50 um and 933 longer than 80 um, so the wire
length of 35 um can add some thousands of buffers. Its cost in utilization
(66% bar) and power (2% bar) must be judged at placement.

6 Hold margins
==============

The early shift of each group of endpoints that misses hold is given in the
following table, in ps, the largest over its failing endpoints at each
corner, both grades and modes. The clock part is the change of the launch
(or reference register) and capture clock arrivals and of the reconvergence
credit, and the data part the rest. The margin that covers the whole shift
holds on release 1.5's clock tree. The margin of the data part is what the
flow needs once the clock tree's coupling is removed.

.. code-block:: text

   group                      SS: ends  slack   shift  clock  data   FF: ends  slack   shift  clock  data   margin  data margin
   from req_data                    60  -39.53  125.5   56.6  80.8         65  -27.87   71.1   31.6  45.9     126           81
   from scan_en                    120  -24.03   56.0   47.1   9.1        154  -21.57   37.8   28.2  10.5      56           11
   g_lane.u_lane.u_interp D         13  -17.94   61.9   52.8   9.1        153  -23.09   52.2   30.4  31.3      62           32
   from scan_in                      1   -2.36  125.2   49.4  75.9          6  -17.70   66.0   28.6  37.4     126           76
   u_ctrl.u_port_reset D             1   -3.97   76.2   39.2  37.0          1  -17.58   40.3   22.3  18.0      77           38
   SRAM addr_in                      0                                    22  -16.57   46.8   23.5  26.1      47           27
   g_lane.u_lane SI                  1   -3.43   55.8   35.9  20.0          5  -14.48   30.2   20.6   9.7      56           20
   SRAM wd_in                        0                                    65  -13.35   51.1   20.4  32.9      52           33
   g_lane.u_lane D                   0                                   294  -12.62   55.3   22.1  35.4      56           36
   u_addr D                          0                                    28  -12.54   47.5   23.9  24.0      48           25
   u_weight_seq.g_arm D              0                                    22   -8.58   39.0   20.9  21.0      40           21
   from req_valid                    0                                     1   -8.31   52.2   27.5  24.7      53           25
   from ret_ready                    1   -2.78   87.5   47.8  39.8          2   -7.89   51.2   27.1  24.5      88           40

Ten smaller groups (34 endpoints at FF) need 4 to 30 ps of data margin. The
request inputs' data part comes from weak drivers on long wires as well:
on ``req_data[73]`` the BUFx2 input buffer's net holds 14.4 fF at factor 1
and 4.9 fF at factor 0. The data margins are therefore an upper figure for
a layout built to section 5's limits, and are to be measured again on it
before the plan states them. The flow now repairs hold on extracted wires to
2 ps everywhere.

7 Fixes and the causes they remove
==================================

The fixes chosen from sections 2 to 6 are given in the following table with
the classes they act on.

=================================================  ======================================================
Fix                                                Causes removed
=================================================  ======================================================
Data slew limit, repair margins and wire length    weak, the scan endpoint (six x1 and x2 stages), most
(section 5)                                        of the rest of the data change in other and gate, and
                                                   the data part of the port and SRAM hold shifts
Clock trunk rule built as planned, and the         clock (setup credit taken off, 44 ps on the worst
branches and gated nets sized for coupling         path, and 590 of 692 func hold misses at FF), the
                                                   clock part of every other class
Reference registers of the port budgets on the     port hold misses, which earn no reconvergence
request registers' clock branch                    credit for the clock path that they share
Hold margins by group (section 6)                  what remains of the port, SRAM and lane hold shifts
=================================================  ======================================================

8 Not covered
=============

The classes rest on each endpoint's worst path at the bound. 15% of its
stages at 625 ps (17% at 680 ps) take an arc that none of the four factor-1
paths kept for any failing endpoint takes. They are left out of the weak
stages' sum and of the stage tables, so the weak class is a lower figure
and other an upper one. The factor-1 slack of the make-up table is the
endpoint's, whichever path sets it. The fit of section 4 is over the stages
of failing paths only. The growth of the slew for a faster neighbour is
extrapolated from factor 2, not simulated. The hold margins are the largest
shifts over the failing endpoints, so an endpoint that met with little
slack to spare is not in them.

The sorting fails where it cannot run. With the one factor-1 path to
``u_sched.slot_net_q[1]$_DFF_P_/D`` taken out of a copy of the FF session's
report, ``scripts/si_causes.py`` stopped on "no f1 path to
u_sched.slot_net_q[1]$_DFF_P_/D" with exit status 1, and
``scripts/si_stages.tcl`` stopped on "endpoint no_such_cell/D is not in the
layout" for an endpoint table that names a pin the layout lacks.
