.. ============================================================================
.. worst_paths.rst : worst setup and hold paths of the final layout
.. ============================================================================

=========================================
Worst paths of the final layout
=========================================

1 Method
========

``make worst-paths`` times the final layout in two sessions, one a corner, the
way sign-off reads it: the func constraints with ``::clock_tree_built`` set,
propagated clocks, and the extracted SPEF of the final stage
(``build/ntd/views/ntd.spef``). Setup is timed at SS and hold at FF, with each
corner's own Liberty files and the SRAMs' typical view. The run recorded here
is on the final layout of commit 78860d5 (runs table, run 11), built at 8 threads, with
the script of commit afdca09, unchanged since. ``WORST_DEF`` and ``WORST_SPEF``
point it at another layout.

Each group keeps the worst path of each endpoint and then its five worst
endpoints. The groups are defined in the following table.

=============================  ===================================================
Group                          Paths
=============================  ===================================================
inside a lane                  from a lane's registers to its own registers and
                               clock-gate enables
SRAM read                      from the clock pin of any of the 18 macros
SRAM address and write data    to any input pin of the macros
request and return ports       from ``req_*`` and ``ret_ready``, to ``req_ready``,
                               ``ret_valid`` and ``ret_data``
fill port                      from ``fill_t*`` inputs, to ``fill_tready``
crossing                       from clk_fill to clk_core and back
other register to register     every other path within one clock (broadcast,
                               landing, return and front end)
=============================  ===================================================

The record covers the func mode only. The scan ports are timed against the
chip's scan route in the shift mode, as the record "Scan ports and scan enable
in the shift mode" describes, and the func mode bounds them by one core period
with the clock latency ignored. There sign-off gives them 241.9 ps of slack
or more at SS. The reset ports are asynchronous, and their recovery check at SS
keeps 437.7 ps. Neither is grouped here.

The region of each end is taken from the layout's coordinates by the rules of
the plan's section 7. The notch corner is the one inner vertex of the die
outline, at (151.85, 95.85) um. A point within 10 um of a macro takes that
macro's row, and the weight SRAM, flush with the notch's west edge, counts as
the notch edge. Below 54.2 um (the codebook row's top at 44.2 um plus 10 um) is
the south codebook row, and above 116.5 um the north index row. The notch edge
is the band within 10 um of the notch's two inner edges, and the fill side the
30 um behind the west edge. The rest is the west or east arm, by the notch's x
coordinate.

Slack and skew in the tables are in ps. Skew is the capture clock's arrival
less the launch clock's, after the common path's pessimism is removed, so a
negative figure costs setup and a positive one costs hold. Names drop the
suffixes ``$_DFF_P_`` and ``$_SDFF_PP0_``, ``u_lane.``, ``u_sram.`` and
``u_macro``.

2 Setup at SS
=============

The session reported a worst setup slack of 11.68 ps over every endpoint at
SS. The worst paths of each group follow.

2.1 Inside a lane
-----------------

The worst lane paths are the dot product of lane 2 and the interpolation sum
of lane 4, as the following table shows.

=====  ==============================  =====================================  ===========================  =====  ===========================
Slack  Start                           End                                    Where                        Skew   Limit
=====  ==============================  =====================================  ===========================  =====  ===========================
+11.7  g_lane[2].digits_q[168]         g_lane[2].u_dot.product_q[239]         north index row              -41.9  capture clock 41.9 ps early
+11.8  g_lane[4].u_interp.carry_q[54]  g_lane[4].u_interp.pending_high_q[30]  south codebook row           -34.0  logic depth, 22 stages
+11.9  g_lane[4].u_interp.carry_q[54]  g_lane[4].u_interp.pending_high_q[28]  south codebook row           -33.9  logic depth, 22 stages
+12.0  g_lane[4].u_interp.carry_q[54]  g_lane[4].u_interp.pending_high_q[26]  south codebook row           -34.0  logic depth, 22 stages
+12.6  g_lane[3].capture_weight_q[84]  g_lane[3].u_dot.product_q[174]         west arm to north index row  -48.8  capture clock 48.8 ps early
=====  ==============================  =====================================  ===========================  =====  ===========================

The lane 2 product path starts with 130 ps of clock-to-output on
``digits_q[168]`` and runs 574 ps through 16 stages (the largest an ``FAx1`` of
55 ps). Both ends lie in the index row's band, 11 um apart, and the capture
clock comes 42 ps early. The sum path of lane 4 from ``carry_q[54]`` runs 578
ps through 22 stages. After 93 ps of clock-to-output it passes mostly full
adders of at most 36 ps, so its delay is spread over the carry chain rather
than held in one cell or wire. It sits on the codebook row at x = 203 to 211 um
and loses 34 ps to skew. The lane 3 product path climbs 24 um from the west arm
into the index row's band through 21 stages, with 49 ps of skew.

2.2 SRAM read
-------------

The following table gives the SRAM read paths.

======  =================================  =========================  ==================  =====  =============================
Slack   Start                              End                        Where               Skew   Limit
======  =================================  =========================  ==================  =====  =============================
+40.7   u_index_fetch.g_bank[4]/rd_out[2]  u_index_fetch.e2_conflict  north index row     -40.9  SRAM clock to output 239.8 ps
+99.5   u_cb_fetch.g_bank[1]/rd_out[48]    u_cb_fetch.land_word[112]  south codebook row  -55.0  SRAM clock to output 239.8 ps
+100.4  u_cb_fetch.g_bank[1]/rd_out[53]    u_cb_fetch.land_word[181]  south codebook row  -56.7  SRAM clock to output 239.8 ps
+102.4  u_cb_fetch.g_bank[1]/rd_out[44]    u_cb_fetch.land_word[44]   south codebook row  -55.1  SRAM clock to output 239.8 ps
+103.3  u_cb_fetch.g_bank[1]/rd_out[62]    u_cb_fetch.land_word[126]  south codebook row  -55.0  SRAM clock to output 239.8 ps
======  =================================  =========================  ==================  =====  =============================

Every read starts with 239.8 ps of clock-to-output (218 ps typical with the
10% derate), which is an estimate from the typical view. The worst, from index
bank 4, runs 28 um to the conflict flag at (65.7, 168.1) um through nine stages
of conflict logic (an ``XNOR2x2`` of 59 ps and an ``AND4x1`` of 55 ps). The
codebook reads of bank 1, near the west end of the codebook row, land 72 to
94 um to the east at the landing registers, through four or five stages whose
``AO221`` and ``AO32`` cells take 67 to 92 ps each, with 55 to 57 ps of skew
against them.

2.3 SRAM address and write data
-------------------------------

The following table gives the paths into the SRAM pins.

=====  ============================  =====================================  ===============================  =====  ===========================
Slack  Start                         End                                    Where                            Skew   Limit
=====  ============================  =====================================  ===============================  =====  ===========================
+75.5  u_sched.queue_member_q[0][0]  u_weight_seq.u_weight_sram/addr_in[5]  west arm to notch edge           -41.7  capture clock 41.7 ps early
+80.8  u_index_fetch.e2_index[10]    u_cb_fetch.g_bank[1]/addr_in[6]        west arm to south codebook row   -38.5  logic depth, 10 stages
+83.0  u_index_fetch.e2_index[10]    u_cb_fetch.g_bank[1]/addr_in[4]        west arm to south codebook row   -38.5  logic depth, 10 stages
+86.2  u_index_fetch.e2_index[10]    u_cb_fetch.g_bank[1]/addr_in[2]        west arm to south codebook row   -38.5  logic depth, 10 stages
+87.7  u_cfg.data_q[16]              u_cb_fetch.g_bank[7]/wd_in[16]         fill side to south codebook row  -40.8  capture clock 40.8 ps early
=====  ============================  =====================================  ===============================  =====  ===========================

The worst starts at the scheduler's queue register at (50.9, 76.8) um and
crosses 141 um to the weight SRAM's address at the notch edge, through 11
stages that include a 68 ps inverter placed by rebuffering. The index register
``e2_index[10]`` at (33.2, 71.7) um, with 119 ps of clock-to-output, reaches
the address of codebook bank 1 52 um to the south. The configuration write data
runs 273 um from the fill side to bank 7 at the east end of the codebook row,
and its largest stages after the register are two buffers of 82 and 65 ps. Each
path pays the macro's setup of 55 ps (50 ps derated by 10%) and 38 to 42 ps of
skew.

2.4 Request and return ports
----------------------------

The following table gives the port paths. For a port, skew counts from the
mean clock arrival that the budget uses.

======  =========  ================================  ======================  ======  =====================
Slack   Start      End                               Where                   Skew    Limit
======  =========  ================================  ======================  ======  =====================
+46.2   req_valid  u_sched.u_request_gate.u_icg/ENA  notch edge              -212.3  external delay 270 ps
+47.1   req_valid  u_sched.req_ready_q               notch edge to west arm  -62.5   external delay 270 ps
+100.3  ret_ready  u_ctrl.stall_ret_q                notch edge to west arm  -62.0   external delay 270 ps
+100.3  ret_ready  u_ctrl.stall_lane_q[1]            notch edge to west arm  -62.0   external delay 270 ps
+102.2  ret_ready  u_ctrl.stall_weight_q             notch edge to west arm  -63.4   external delay 270 ps
======  =========  ================================  ======================  ======  =====================

Each port path starts from the 270 ps external delay. ``req_valid`` enters at
the notch edge and reaches the request gate's enable at (129.4, 97.6) um in
three stages, but that gate's clock pin sits high in the tree, 212 ps ahead of
the port budget's mean arrival. ``req_ready_q`` lies 130 um to the west at
(41.0, 77.1) um, 242 ps and ten stages away. ``ret_ready`` reaches the stall
registers of ``u_ctrl`` 100 to 117 um away in five stages. The return outputs
have more slack than these five (124.3 ps at SS for ``ret_valid`` in
sign-off's output check).

2.5 Fill port
-------------

The following table gives the fill port paths.

======  ===============  ===================================  =========  ======  =====================
Slack   Start            End                                  Where      Skew    Limit
======  ===============  ===================================  =========  ======  =====================
+346.1  fill_tvalid      u_fill_cdc.u_capture_gate.u_icg/ENA  fill side  -120.3  external delay 625 ps
+378.6  fill_tdata[60]   u_fill_cdc.in_data_q[60]             fill side  -40.2   external delay 625 ps
+379.1  fill_tdata[125]  u_fill_cdc.in_data_q[125]            fill side  -39.9   external delay 625 ps
+380.1  fill_tdata[2]    u_fill_cdc.in_data_q[2]              fill side  -39.9   external delay 625 ps
+380.3  fill_tdata[3]    u_fill_cdc.in_data_q[3]              fill side  -39.9   external delay 625 ps
======  ===============  ===================================  =========  ======  =====================

The fill pins sit on the west edge, the data pins within 4 um of their capture
registers. Each data path carries its input buffer and three hold buffers (144
ps), and still keeps over 370 ps after the 625 ps external delay.

2.6 Crossing
------------

The following table gives the paths between the two clocks, each bounded by
one core period of 680 ps with the clock latency ignored.

======  =================================  ====================  ============================  =======  ======================================
Slack   Start                              End                   Where                         Skew     Limit
======  =================================  ====================  ============================  =======  ======================================
+374.8  u_fill_cdc.g_entry[0].entry_q[77]  u_fill_cdc.out_q[77]  fill side                     ignored  one stage, SDFHx1_ASAP7_75t_R 106.6 ps
+380.2  u_fill_cdc.g_entry[1].entry_q[93]  u_fill_cdc.out_q[93]  fill side to north index row  ignored  one stage, SDFHx1_ASAP7_75t_R 102.6 ps
+381.0  u_fill_cdc.g_entry[0].entry_q[99]  u_fill_cdc.out_q[99]  fill side                     ignored  one stage, SDFHx1_ASAP7_75t_R 105.9 ps
+383.9  u_fill_cdc.g_entry[0].entry_q[86]  u_fill_cdc.out_q[86]  fill side to north index row  ignored  one stage, SDFHx1_ASAP7_75t_R 102.8 ps
+386.2  u_fill_cdc.g_entry[0].entry_q[34]  u_fill_cdc.out_q[34]  fill side                     ignored  one stage, SDFHx1_ASAP7_75t_R 104.7 ps
======  =================================  ====================  ============================  =======  ======================================

The FIFO words reach the core-side output register in four stages and at most
265 ps, so the bound leaves about 375 ps. The two ends at y = 122 um fall
within 10 um of an index row macro and take its name, yet lie beside the fill
crossing.

2.7 Other register to register
------------------------------

The following table gives the remaining paths within one clock.

=====  ==========================  =======================  ==============================  =====  ===========================
Slack  Start                       End                      Where                           Skew   Limit
=====  ==========================  =======================  ==============================  =====  ===========================
+27.0  u_index_fetch.e2_index[10]  u_cb_fetch.direct[2]     west arm to south codebook row  -46.2  capture clock 46.2 ps early
+27.8  u_addr.e1_factor_v[14]      u_addr.e2_part_high[35]  east arm                        -39.4  logic depth, 18 stages
+29.2  u_index_fetch.e2_index[10]  u_cb_fetch.direct[1]     west arm to south codebook row  -38.6  logic depth, 14 stages
+29.3  u_index_fetch.e2_index[10]  u_bank_arb.pending[1]    west arm to south codebook row  -55.2  capture clock 55.2 ps early
+29.9  u_addr.e1_factor_u[8]       u_addr.e2_part_high[45]  notch edge to east arm          -42.0  capture clock 42.0 ps early
=====  ==========================  =======================  ==============================  =====  ===========================

The index register ``e2_index[10]``, with 119 ps of clock-to-output, drives
14 stages of logic into the direct flags of the codebook fetch and the
arbiter's pending flags, about 25 um to the south, and loses 39 to 55 ps to
skew. The address unit's product split from ``e1_factor_*`` to
``e2_part_high`` in the east arm is 16 to 18 stages deep. The weight and bias
broadcast into the lanes is not among them.

3 Hold at FF
============

The session reported a worst hold slack of 9.63 ps over every endpoint at FF.
The script ranks hold over every endpoint as one group, not by the groups of
setup. The five worst hold paths are given in the following table.

=====  ============================  ============================  ==========  =====  ==========================
Slack  Start                         End                           Where       Skew   Limit
=====  ============================  ============================  ==========  =====  ==========================
+9.6   fill_tdata[89]                u_fill_cdc.in_data_q[89]      fill side   +21.0  capture clock 21.0 ps late
+9.8   fill_tdata[107]               u_fill_cdc.in_data_q[107]     fill side   +21.0  capture clock 21.0 ps late
+9.9   u_ctrl.u_fill_reset.u_stage1  u_ctrl.u_fill_reset.u_stage2  fill side   +6.9   hold time 10.4 ps
+10.5  fill_tdata[71]                u_fill_cdc.in_data_q[71]      fill side   +20.5  capture clock 20.5 ps late
+10.7  g_lane[3].total_neuron_q[0]   g_lane[3].round_neuron_q[0]   notch edge  +27.7  capture clock 27.7 ps late
=====  ============================  ============================  ==========  =====  ==========================

The fill data inputs have a minimum input delay of 0 from the port's clock at
136.4 ps, while the clock of their capture registers arrives 21 ps later. Two
hold buffers and the input buffer give 40 ps of data delay, which leaves
9.6 ps. The second stage of the fill reset synchronizer is limited by its own
hold time of 10.4 ps against 35 ps of clock-to-output. The fifth is the
rounding register of lane 3 at the notch edge, two stages of 47 ps whose
capture clock comes 28 ps late. Sign-off ranks that path worst.

4 Against sign-off
==================

Sign-off reads the same DEF with its own extraction. Its figures are those of
the whole run with ``--record`` on this layout, whose only failure was the
crossings check, since cleared by a configuration entry with no layout change.
Both sets of figures are given in the following table.

===============  =========  =========  ==========
Figure           Sign-off   Script     Difference
===============  =========  =========  ==========
setup WNS at SS  +14.46 ps  +11.68 ps  -2.78 ps
hold WNS at FF   +8.58 ps   +9.63 ps   +1.05 ps
===============  =========  =========  ==========

The script is 2.8 ps pessimistic on setup and 1.05 ps optimistic on hold.
Sign-off's worst setup endpoint, lane 4's ``pending_high_q[30]``, gets 11.8 ps
here against sign-off's 14.46 ps, and the script's worst, lane 2's
``product_q[239]``, gets 18.76 ps from sign-off. Sign-off's worst hold path,
lane 3's ``round_neuron_q[0]``, gets 10.7 ps here against 8.58 ps. Of the 40
paths above, 32 have the same start and end as sign-off's worst path to that
endpoint. On those the script differs from sign-off by -9.6 to +6.7 ps at SS
and by +0.25 to +2.12 ps at FF. The difference is taken to come from the
parasitics, since the script reads the final stage's SPEF. On the earlier
layout of commit 3445458 a session that extracted the DEF with OpenROAD's own
extractor moved the script's setup WNS by 7.5 ps, past sign-off's figure. That
test was not repeated on this layout. Of the other eight endpoints, sign-off's
worst path into the five crossing words starts at the core-side read pointer
(130 to 163 ps of slack), and three SRAM read endpoints have a worse path from
another bank or register, so these are not compared.

5 Against the earlier layout
============================

The worst slack of each group on the layout of commit 3445458 (runs 6 and 7)
and on this one, with the same script, is given in the following table.

===========================  =======  =======
Worst slack (ps)             3445458  78860d5
===========================  =======  =======
inside a lane                +10.6    +11.7
SRAM read                    +39.5    +40.7
SRAM address and write data  +36.4    +75.5
request and return ports     +41.0    +46.2
fill port                    +319.8   +346.1
crossing                     +379.8   +374.8
other register to register   +16.8    +27.0
hold, every endpoint         +11.8    +9.6
sign-off setup WNS at SS     +15.12   +14.46
sign-off hold WNS at FF      +11.36   +8.58
===========================  =======  =======

The SRAM address group gained 39 ps. The arbiter's ``busy`` register, which led
that group and the other register paths before, appears in neither now. The
hold WNS fell by 2.2 ps and sign-off's by 2.8 ps, both still positive.

6 What was not covered
======================

Only the func mode was timed, setup at SS and hold at FF. Shift mode, the
typical corner, hold at SS, recovery, removal and pulse width were not, and
sign-off covers them. One path is kept for each endpoint, so a second path into
an endpoint that is already listed does not show. The region names come from
the 10 um and 30 um bands above and are a guide, not a placement check.
Figures through the SRAMs are estimates, because the macros have a typical view
only. The run time of the two sessions was not kept.

The script was seen to fail on bad inputs, on the earlier layout and with the
same script, and these runs were not repeated. With ``WORST_SPEF`` naming a
file that does not exist, ``make worst-paths`` stopped before reading the
layout. Run by hand with ``CORNER=FF`` and the SS Liberty files, the script
stopped on the first file. A copy of the func constraints with the fill ports
made false paths, in ``build/ntd/checks/bad/`` and not kept in the repository,
was given as ``WORST_SDC``, and the SS session stopped after its report. The
three runs gave the following lines, and each exited with a nonzero status.

.. code-block:: text

   FAIL worst_paths: build/ntd/views/missing.spef is missing
   FAIL worst_paths: Liberty file asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz is not of corner FF
   fill port: no path
   FAIL worst_paths: no setup path in: fill port
