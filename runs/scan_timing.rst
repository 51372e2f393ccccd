.. ============================================================================
.. scan_timing.rst : scan ports and scan enable in the shift mode
.. ============================================================================

=============================================
Scan ports and scan enable in the shift mode
=============================================

1 Cause
=======

Both sign-off modes held ``scan_en`` by case analysis, so its tree to the SE
pins of 15,737 scan flip-flops and to the test enables of 266 clock gates was
never timed at any corner. ``scan_in`` and ``scan_out`` had their hold cut in
both modes and were bounded only by one core period (680 ps, clock latency
ignored). A hold miss on the first or last link of a chain, which the chip's
scan route at 200 MHz can cause, could not show.

2 Fix
=====

In the shift mode ``scan_en`` is no longer held. It is timed as data against
the clock of every register that it reaches, with an input delay of 0 to
2,000 ps from the mean clock arrival of ``clk_core`` and, added, of
``clk_fill``. Each chain's ``scan_in`` and ``scan_out`` have the same budget
against the clock of their chain (``clk_core`` for chains 0 to 6, ``clk_fill``
for chain 7). The budget is the chip's scan route, derived in the design plan,
section 10. The func mode keeps ``scan_en`` at 0 and the bound of one core
period on the scan ports, which moved from the common constraints into the
func mode's own, as did the crossing. The sign-off configuration holds the SDC to the new budget
through a port entry for ``scan_*`` in the shift mode.

With two clocks on ``scan_en``, its launch against one clock also reaches the
registers of the other, where the crossing bound of one core period would have
applied. Three forms of an exception for these paths failed in sign-off. A false
path through the port removed the bound, which the crossing check failed, and
the exception check found that it matched no path. A bound of one shift period,
through the port and then through the pins that the port drives, passed the
crossing check, but the exception check again found no path. In the shift mode
the crossing bounds now start at the registers of each domain, which launch
every real crossing, so ``scan_en`` is timed for setup at the other domain's
registers as an ordinary path and needs no exception. The func mode keeps the
bounds on the clocks. With the bounds on registers there too, synthesis gave
61,453 cells and a worst slack of -108.6 ps in place of 60,200 cells and
-83.6 ps, and with them on the clocks its netlist equals that of run 7. Its hold there stays cut by the
crossing's false path, because against the earlier ``clk_fill`` budget the
``clk_core`` registers missed hold by up to 210 ps at SS. The tester is assumed
to hold ``scan_en`` until both clocks have reached their registers.

3 Results
=========

The sign-off command was run on the signed-off layout of run 7 (its final DEF
and views, as copied into the build folder) with ``signoff run signoff/ntd.toml
--only slack,constrained,exceptions,sdc,clocks,electrical -j 4 --out
build/signoff/scan_slack``. The exceptions, clocks, sdc and constrained checks
passed. The slack check failed on hold in the shift mode at SS, TT and FF, and
the electrical check on the ``scan_en`` port, both as listed in the pending
list, so the run ended SIGNOFF PARTIAL with these two open. The func mode's figures are those
of run 7 (setup +15.1 ps at SS, hold +11.4 ps at FF). The worst slack of each
port group in the shift mode is given in the following table. Before the change
the figures are those of run 7, when setup was the bound of one core period and
not a clock check.

======================  ======  ====================  ====================
Port group              Corner  Setup (ps)            Hold (ps)
                                before / after        before / after
======================  ======  ====================  ====================
``scan_in[0:6]``        SS      +570.5 / +2,809.5     cut / -53.3
``scan_in[0:6]``        FF      +617.3 / +2,884.4     cut / -26.0
``scan_in[7]``          SS      +596.2 / +2,844.0     cut / -12.5
``scan_in[7]``          FF      +639.0 / +2,902.3     cut / -13.1
``scan_out[0:6]``       SS      +353.9 / +2,654.7     cut / +189.8
``scan_out[0:6]``       FF      +525.7 / +2,825.7     cut / +82.1
``scan_out[7]``         SS      +478.8 / +2,761.5     cut / +168.0
``scan_out[7]``         FF      +584.4 / +2,868.0     cut / +75.4
``scan_en`` to SE       SS      untimed / +1,651.5    untimed / -77.6
``scan_en`` to SE       FF      untimed / +2,279.4    untimed / -43.8
``scan_en`` to gates    SS      untimed / +1,841.5    untimed / +329.6
``scan_en`` to gates    FF      untimed / +2,390.1    untimed / +177.2
======================  ======  ====================  ====================

The worst setup of ``scan_en`` at SS is a ``clk_fill`` register timed against
the ``clk_core`` budget. The run counted 19 exceptions (16 before), since each
mode now has its own four crossing lines and the shift mode no longer holds
``scan_en``. They cover 17,147 endpoints (1,176 before), of 81,461 timed
endpoints (65,458 before). The growth is the SE pins and gate enables that are
now timed, and their hold against the other clock, which the crossing cuts.

The hold misses are listed in the following table. Every chain's first link
misses at SS, as do the two SE pins that the ``scan_en`` port drives directly.
The port has no input buffer, because the placement stage buffers the ports
with the func constraints, in which ``scan_en`` is constant.

==============================================================  ==============  =======  =======
Endpoint                                                        Start           SS (ps)  FF (ps)
==============================================================  ==============  =======  =======
``g_lane[4].u_lane.u_interp.landing_word_q[267]$_DFF_P_/SE``    ``scan_en``     -77.6    -43.5
``u_cb_fetch.land_word[397]$_DFF_P_/SE``                        ``scan_en``     -72.3    -43.8
``u_cb_fetch.g_capture[3].word[18]$_DFF_P_/SI``                 ``scan_in[1]``  -53.3    -26.0
``u_cb_fetch.g_capture[3].word[12]$_DFF_P_/SI``                 ``scan_in[2]``  -52.9    -25.8
``g_lane[4].u_lane.total_neuron_q[1]$_DFF_P_/SI``               ``scan_in[6]``  -28.3    -11.9
``u_cb_fetch.land_word[291]$_DFF_P_/SI``                        ``scan_in[5]``  -26.1    -15.0
``g_lane[2].u_lane.g_hidden[5].hidden_neuron_q[6]$_DFF_P_/SI``  ``scan_in[0]``  -25.1    -12.5
``u_cb_fetch.land_word[284]$_DFF_P_/SI``                        ``scan_in[4]``  -22.1    -18.4
``g_lane[1].u_lane.u_interp.negative_q[15]$_DFF_P_/SI``         ``scan_in[3]``  -13.4    +0.0
``u_fill_cdc.wr_gray_q[3]$_SDFF_PP0_/SI``                       ``scan_in[7]``  -12.5    -13.1
==============================================================  ==============  =======  =======

The worst path at SS follows, shortened. The data leaves the port at the mean
arrival, while the flip-flop is clocked 67 ps later.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: g_lane[4].u_lane.u_interp.landing_word_q[267]$_DFF_P_
     0.3535 ^ g_lane[1].u_lane.u_interp.landing_word_q[456]$_DFF_P_/CLK
     0.3535   input external delay
     0.3640 v scan_en (in)
     0.3640 v g_lane[4].u_lane.u_interp.landing_word_q[267]$_DFF_P_/SE
     0.4207 ^ g_lane[4].u_lane.u_interp.landing_word_q[267]$_DFF_P_/CLK
     0.0129   library hold time
    -0.0776   slack (VIOLATED)

The tree itself was read with ``make report-scan-enable
CHECK_DEF=build/ntd/final.def CHECK_SPEF=build/ntd/views/ntd.spef``, on the
flow's extraction rather than the sign-off's. Insertion counts from the port,
through the driver that the SDC places on it. Its figures are given in the
following table.

=====================================  ==============  ==============
Figure                                 SS              FF
=====================================  ==============  ==============
insertion to SE pins (ps)              11.1 to 1,128   5.9 to 579
mean insertion to SE pins (ps)         572             306
insertion to clock-gate enables (ps)   260 to 887      143 to 470
worst transition in the tree (ps)      164.0           148.9
buffers and inverters                  797             797
levels of buffers and inverters        14              14
=====================================  ==============  ==============

The tree is the repair of the placement and clock-tree stages rather than a
planned tree, and it has 14 levels of mixed buffers and inverters.

The report fails where it finds no tree to read. On the floorplan DEF, which
has no scan flip-flops yet, it stopped with the following lines and make's
error status.

.. code-block:: text

   FAIL scan_enable/SS: no flop SE pin on the scan_en tree
   FAIL scan_enable/FF: no flop SE pin on the scan_en tree
   make: *** [scripts/checks.mk:92: report-scan-enable] Error 1

4 Open
======

The ten hold misses are left to the ECO stage that reads both modes'
constraints. Until then sign-off fails on hold in the shift mode at SS, TT and
FF, and on ``scan_en``, which meets logic with no buffer. Both stand in the
pending list. The record check was not run, and its exception, endpoint and
hold figures will differ from those of run 7. The whole sign-off was not run.
Of the flow, only synthesis was run with the new constraints, and its netlist
equals that of run 7. The early run that CI makes on the placed layout
(``signoff run signoff/ntd.toml --early build/ntd/place.def``) passed its
exceptions, sdc and constrained checks.

5 On the final layout
=====================

The final layout of commit 78860d5 was built with these constraints. Its ECO
stage, which times both modes on extracted wires, found 10 hold misses in the
shift mode (worst -23.3 ps at an SE pin of lane 4) and mended them with 153
hold buffers and 7 resized cells (ECO report of the flow). Chains 1, 2, 6 and
7 got hold buffers of that stage on their first link, and every scan input now
reaches its first flip-flop through a port buffer and two or three further
buffers. ``scan_en`` enters through a port buffer, so the electrical check no
longer finds it meeting logic directly.

The tree was read again with ``make report-scan-enable
CHECK_DEF=build/ntd/final.def CHECK_SPEF=build/ntd/views/ntd.spef``. Its
figures on the final layout are given in the following table.

=====================================  ==============  ==============
Figure                                 SS              FF
=====================================  ==============  ==============
insertion to SE pins (ps)              122 to 1,177    63 to 591
mean insertion to SE pins (ps)         600             318
insertion to clock-gate enables (ps)   244 to 1,173    132 to 602
worst transition in the tree (ps)      192.7           101.4
buffers and inverters                  799             799
levels of buffers and inverters        13              13
=====================================  ==============  ==============

The worst slack of each port group in the shift mode is given in the following
table. Before is run 7, in which the scan ports had only the bound of one core
period with hold cut, and ``scan_en`` was held. After is the closure sign-off
run on commit 78860d5 (``--record``, its timing of the shift mode).

======================  ======  ====================  ====================
Port group              Corner  Setup (ps)            Hold (ps)
                                before / after        before / after
======================  ======  ====================  ====================
``scan_in[0:6]``        SS      +570.5 / +2,670.0     cut / +49.8
``scan_in[0:6]``        FF      +617.3 / +2,831.0     cut / +12.3
``scan_in[7]``          SS      +596.2 / +2,766.2     cut / +67.5
``scan_in[7]``          FF      +639.0 / +2,865.2     cut / +20.4
``scan_out[0:6]``       SS      +353.9 / +2,541.8     cut / +219.4
``scan_out[0:6]``       FF      +525.7 / +2,771.8     cut / +102.1
``scan_out[7]``         SS      +478.8 / +2,730.7     cut / +185.8
``scan_out[7]``         FF      +584.4 / +2,855.0     cut / +84.3
``scan_en`` to SE       SS      untimed / +1,696.4    untimed / +45.0
``scan_en`` to SE       FF      untimed / +2,332.7    untimed / +15.6
``scan_en`` to gates    SS      untimed / +1,598.1    untimed / +326.0
``scan_en`` to gates    FF      untimed / +2,285.1    untimed / +169.3
======================  ======  ====================  ====================

The slack and electrical checks of that run passed in both modes, which closes
the two items of section 4. The tree's own report, on the flow's extraction,
reads hold 2.6 to 4.2 ps higher than sign-off at the SE pins (+49.2 ps at SS
and +18.2 ps at FF). The run failed only its crossing check, on the request,
return and fill inputs, which the shift mode bounds with no clock. They were
then listed as static in that mode, and the crossing check alone passed when
run again. The tree is still the repair of the placement and clock-tree stages
rather than a planned tree. Its worst transition at SS grew from 164.0 to 192.7
ps, within the 320 ps limit.
