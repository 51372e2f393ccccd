.. ============================================================================
.. parent_timing.rst : every orientation of the notch parent timed
.. ============================================================================

==============================================
Run 33: notch parent timed in each orientation
==============================================

1 Method
========

``make check-parent`` places the abstract in R0, MX, MY and R180 in a parent
with 98 ``BUFx2_ASAP7_75t_R`` buffers on row sites in the notch, and routes
the 140 nets between them and the request and return pins on M2 to M7. Each
return output drives two or three buffers, and each buffer drives one request
input, so every path of the parent leaves the block at a return output and
comes back at a request input in the same cycle. ``make parent-timing``
(``scripts/parent_timing.tcl``) times these routed parents.

For each orientation one OpenROAD session extracts the routed DEF with the
platform's rules, ``rcx_patterns.rules`` of the ASAP7 platform, and the via
resistances of its ``setRC.tcl``, as the hand-off SPEF is extracted. Two
more sessions time it, one at SS with the kit's slow Liberty and the slow
model and one at FF with the fast ones, each at 680 ps and at 625 ps. The
model files come from ``MODEL_SS`` and ``MODEL_FF``, so other models are
timed by naming them on the command. The clocks are created on the block's
pins ``u_ntd/clk_core`` and ``u_ntd/clk_fill`` (1250 ps) and propagated. The
uncertainties (setup 20 and 38 ps, hold 8 ps), the derates and the fill period
are read from the block's func constraints. Each clock pin is given the slew
that a ``BUFx2_ASAP7_75t_R`` gives it at the sign-off of run 30 (17.3 ps at
SS, 8.6 ps at FF on ``clk_core``).

The target fails where a session ends with an error or a crash, where a net
has no extracted resistor or capacitance, where the timing tool finds a net
without parasitics, where a request or return pin that the block reads has no
timed setup or hold path, where a session prints a warning that names no
Liberty file of the kit, and on negative slack. The 31 request bits that the
hand-off netlist reads nowhere (``req_data[14]``, ``[15]``, ``[29:31]``,
``[46:47]``, ``[61:63]`` and ``[75:95]``) have no arc in the models and are
not timed. Their wires are measured.

2 Clocks and derates
====================

An ideal clock on the model's clock pin is not used. The timing tool then
takes the model's latest tree out of each clock-to-output arc and its earliest
tree out of each check, which drops the spread between them. On R0 at SS at
680 ps this read 43 ps more slack than a propagated clock.

The model's clock-to-output arcs hold the block's delays without the 5%
derates, and its setup and hold arcs hold them with. This was measured at SS
at 625 ps against a flat timing of the final DEF with the hand-off SPEF and the
func constraints, with the model alone in a netlist with the same
``BUFx2_ASAP7_75t_R`` clock driver and 2 fF loads, and with the request inputs
given an input delay of 0 against ``clk_core`` in both. The results are given
in the following table (ps).

==========================  ============  ============  ============  ============
Figure                      Flat,         Model,        Flat,         Model,
                            derated       derated       no derate     no derate
==========================  ============  ============  ============  ============
``ret_data[11]`` arrival    522.69        522.89        497.80        497.99
``ret_valid`` arrival       537.71        537.88        512.11        512.26
``req_ready`` arrival       543.47        543.72        517.59        517.83
``ret_data[11]`` early      441.96        441.96        465.22        465.23
``req_valid`` setup slack   581.68        582.48        604.36        582.86
``ret_ready`` setup slack   608.92        608.92        631.04        609.28
``req_data[43]`` setup      671.79        671.99        691.88        672.36
``ret_ready`` hold slack    -169.45       -174.74       -149.05       -174.36
==========================  ============  ============  ============  ============

The parent therefore applies the constraints' derates (early 0.95, late 1.05
on cell and net delay) to every delay arc, the model's included, and to no
check. This is how ``make check-models`` applies them, and it is not a double
count. Left off the model, the derates would read about 25 ps too much setup
slack at the outputs and 23 ps too much hold slack. Applied to the checks as
well, they would count the block's derate twice on the inputs. The model then
follows the flat layout within 0.8 ps on every figure but the ``ret_ready``
hold check, where it is 5.3 ps pessimistic. The arrivals agree within 0.25
ps, so the 1.5 to 3.7 ps by which ``make check-models`` finds the outputs
pessimistic does not come from the derates.

3 Slack
=======

The worst slack of each port group is given in the following tables, in ps,
for the release 1.3 views (models SHA-256 0f915846... and bb1629eb..., abstract
f1d0f999...) and the routed parents of ``make check-parent`` on that abstract.
An input group's slack is that of its checks at the block's pins. An output
group's is the worst of the paths that it launches. Hold is the same at both
periods. A return output and the request input that it reaches share a path,
so ``ret_data`` and ``req_valid`` show the same worst setup slack, from
``ret_data[11]`` through ``u_drive_96``.

The slacks in R0 are given in the following table.

=============  ==========  ==========  ========  ==========  ==========  ========
Group          SS setup,   SS setup,   SS hold   FF setup,   FF setup,   FF hold
               680 ps      625 ps                680 ps      625 ps
=============  ==========  ==========  ========  ==========  ==========  ========
req_valid      54.57       -0.43       340.34    335.07      280.07      166.07
req_data       128.13      73.13       233.86    394.28      339.28      110.21
ret_ready      107.85      52.85       298.24    373.29      318.29      152.23
req_ready      151.27      96.27       301.56    402.33      347.33      149.27
ret_valid      197.48      142.48      285.95    419.34      364.34      139.98
ret_data       54.57       -0.43       233.86    335.07      280.07      110.21
=============  ==========  ==========  ========  ==========  ==========  ========

The slacks in MX are given in the following table.

=============  ==========  ==========  ========  ==========  ==========  ========
Group          SS setup,   SS setup,   SS hold   FF setup,   FF setup,   FF hold
               680 ps      625 ps                680 ps      625 ps
=============  ==========  ==========  ========  ==========  ==========  ========
req_valid      46.93       -8.07       346.64    331.71      276.71      169.12
req_data       130.02      75.02       231.02    395.31      340.31      108.63
ret_ready      100.68      45.68       303.96    370.00      315.00      155.19
req_ready      151.34      96.34       303.24    402.14      347.14      150.55
ret_valid      196.47      141.47      286.66    418.85      363.84      140.42
ret_data       46.93       -8.07       231.02    331.71      276.71      108.63
=============  ==========  ==========  ========  ==========  ==========  ========

The slacks in MY are given in the following table.

=============  ==========  ==========  ========  ==========  ==========  ========
Group          SS setup,   SS setup,   SS hold   FF setup,   FF setup,   FF hold
               680 ps      625 ps                680 ps      625 ps
=============  ==========  ==========  ========  ==========  ==========  ========
req_valid      66.26       11.26       330.74    338.94      283.94      162.46
req_data       108.41      53.41       233.57    387.07      332.07      109.48
ret_ready      92.73       37.73       310.86    364.65      309.65      159.64
req_ready      138.86      83.86       303.78    392.94      337.94      149.27
ret_valid      208.15      153.15      276.38    423.52      368.52      135.95
ret_data       66.26       11.26       233.57    338.94      283.94      109.48
=============  ==========  ==========  ========  ==========  ==========  ========

The slacks in R180 are given in the following table.

=============  ==========  ==========  ========  ==========  ==========  ========
Group          SS setup,   SS setup,   SS hold   FF setup,   FF setup,   FF hold
               680 ps      625 ps                680 ps      625 ps
=============  ==========  ==========  ========  ==========  ==========  ========
req_valid      70.10       15.10       327.72    341.07      286.07      160.45
req_data       110.26      55.26       233.50    387.86      332.86      110.19
ret_ready      94.27       39.27       309.59    365.54      310.54      158.92
req_ready      150.82      95.82       303.74    397.68      342.68      149.05
ret_valid      207.45      152.45      276.91    423.31      368.31      136.16
ret_data       70.10       15.10       233.50    341.07      286.07      110.19
=============  ==========  ==========  ========  ==========  ==========  ========

Every orientation meets setup and hold at 680 ps, and at FF at 625 ps. At SS
at 625 ps R0 misses setup by 0.43 ps and MX by 8.07 ps, on the path from
``ret_data[11]`` through ``u_drive_96`` to ``req_valid``, so ``make
parent-timing`` fails. The path of MX is the following.

.. code-block:: text

      7.31   45.85  529.01  529.01 ^ u_ntd/ret_data[11] (ntd)
             45.94    0.56  529.58 ^ u_drive_96/A (BUFx2_ASAP7_75t_R)
      5.16   44.52   53.18  582.76 ^ u_drive_96/Y (BUFx2_ASAP7_75t_R)
             44.68    1.53  584.29 ^ u_ntd/req_valid (ntd)
                    625.00  625.00   clock clk_core (rise edge)
                    -20.00  605.00   clock uncertainty
                    -28.78  576.22   library setup time
                             -8.07   slack (VIOLATED)

``req_valid`` is the first pin along the notch edge, and ``u_drive_96`` the
97th of 98 buffers, which ``make check-parent`` places in index order from
the west end of the notch rows. In R0 and MX the buffer stands about 25 um
east of the pin, in MY and R180 about 4 um from it. The longer wire loads the
buffer with 3.89 fF in R0 and 5.16 fF in MX against 1.38 fF in MY, and the
slew at ``req_valid`` grows from 17 ps to 35 and 45 ps. The buffer and the
model's setup check then take 12.5 ps (R0) and 18.7 ps (MX) more than in MY.

The miss is not a fault of the port budgets. The budgets give the texture
filter unit 270 ps after each return output and 270 ps before each request
input, each counted from one of its registers. A path that leaves the block
and returns in the same cycle through parent logic has no register between,
so no budget covers it. It is met only where the output's slack and the
input's slack together exceed the parent's delay and the spread of the
block's tree, which at 625 ps is not guaranteed. The models also cannot give
back the common part of the block's own tree, which the launch and the
capture of this loop share, so the loop is read pessimistically against a
flat timing.

4 Wires
=======

The parent's wire delay to the notch pins and the slew at the end of each wire
are given in the following table, at SS, without derates (ps). For the request
groups each wire runs from a buffer's output to the block's input pin, and for
the return groups from the block's output pin to each buffer that it drives.
The delays at FF are within 0.22 ps of those at SS, and the slews about half.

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

5 Failing inputs
================

Each check was seen to fail on a bad input, with ``PARENT_ORIENTS=R0`` and
``GRADES=ntd`` (680 ps alone, where the release views pass). With
``GRADES=ntd`` and the real inputs every orientation passes. The runs were
the following, each copy made by hand in a scratch folder of the build.

.. code-block:: text

   make parent-timing THREADS=4 GRADES=ntd
   make parent-timing THREADS=4 GRADES=ntd PARENT_ORIENTS=R0 PARENT_DIR=COPY PARENT_TIMING=OUT
   make parent-timing THREADS=4 GRADES=ntd PARENT_ORIENTS=R0 MODEL_SS=COPY.lib PARENT_TIMING=OUT

A copy of ``parent_R0.def`` with the routing of ``to_req_data[5]`` deleted
(``PARENT_DIR`` naming the copy) failed at extraction.

.. code-block:: text

   FAIL parasitics R0: net to_req_data[5] has no extracted wire
   FAIL parent timing R0: extraction

The timing session run by hand on a copy of the R0 SPEF without the
``*D_NET`` of that net failed on the annotation check.

.. code-block:: text

   FAIL parasitics R0 SS: net to_req_data[5] of u_drive_5/Y is not annotated
   parasitics R0 SS: 140 nets, 1 without parasitics

A copy of the slow model without the setup arc of ``req_data[5]``
(``MODEL_SS`` naming the copy) failed at SS. ``ret_data[4]`` fails with it,
because its other two buffers drive unread bits.

.. code-block:: text

   FAIL slack R0 SS ntd setup: u_ntd/req_data[5] has no timed path
   FAIL slack R0 SS ntd setup: u_ntd/ret_data[4] has no timed path

A copy of the slow model with one ``related_pin`` of ``req_data[6]`` naming a
pin that does not exist gave two warnings, and the timing tool then crashed
reading it.

.. code-block:: text

   Signal 11 received
   FAIL parent timing R0 SS: session ended with 139
   [WARNING STA-1294] build/ntd/parent_timing_tests/arc/ntd_slow_bad_related.lib line 13041, port clk_core_x not found.
   FAIL parent timing R0 SS: 2 warnings beyond the kit's Liberty

Negative slack was seen on the real inputs at 625 ps (section 3).

6 Run times
===========

``make parent-timing THREADS=4`` took 56 s for the four orientations, 12 to
16 s each. An extraction takes 0.4 s and a timing session about 6 s, most of
it reading the kit's Liberty files. The figures were made at commit 06f0478
and repeated at commit 5f953a3 with the same result to the hundredth of a
picosecond.

7 Not checked
=============

- Only the func mode was timed. Scan shift, the fill port, the reset and scan
  pins and ``clk_fill`` have no path in this parent.
- Coupling capacitance is grounded, and no crosstalk analysis ran.
- The parent's supply grid is not in these DEFs.
- The loop was not timed flat, so the part of the 625 ps miss that the
  common path of the block's tree would give back was not measured.
- The clock pin slews are those of sign-off's driver, not of a parent tree.
- The figures through the SRAMs inside the models are estimates, because the
  macros have a typical view only.
