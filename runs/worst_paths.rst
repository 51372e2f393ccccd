.. ============================================================================
.. worst_paths.rst : worst setup and hold paths of the signed-off layout
.. ============================================================================

=========================================
Worst paths of the signed-off layout
=========================================

1 Method
========

``make worst-paths`` times the final layout in two sessions, one a corner, the
way sign-off reads it: the func constraints with ``::clock_tree_built`` set,
propagated clocks, and the extracted SPEF of the final stage
(``build/ntd/views/ntd.spef``). Setup is timed at SS and hold at FF, with each
corner's own Liberty files and the SRAMs' typical view. The run recorded here
is on the layout of commit 3445458 (runs 6 and 7), with the script of commit
32a330d, and commit afdca09 gave the same report. ``WORST_DEF`` and ``WORST_SPEF`` point it at another layout.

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

The scan and reset ports are left out, since each is bounded by one period
with its clock latency ignored, and sign-off's report gives them over 350 ps of
slack.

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
suffixes ``$_DFF_P_`` and ``$_SDFF_PP0_``, ``u_lane.`` and ``u_sram.u_macro``.

2 Setup at SS
=============

The session reported a worst setup slack of 10.62 ps over every endpoint at
SS. The worst paths of each group follow.

2.1 Inside a lane
-----------------

The worst lane paths are the interpolation sum of lane 3 and the dot product
of lane 1, as the following table shows.

=====  ==============================  ====================================  ==================  =====  ======================
Slack  Start                           End                                   Where               Skew   Limit
=====  ==============================  ====================================  ==================  =====  ======================
+10.6  g_lane[3].u_interp.carry_q[18]  g_lane[3].u_interp.pending_low_q[8]   south codebook row  -39.0  logic depth, 21 stages
+10.6  g_lane[3].u_interp.carry_q[18]  g_lane[3].u_interp.pending_low_q[14]  south codebook row  -39.0  logic depth, 21 stages
+11.0  g_lane[3].u_interp.carry_q[18]  g_lane[3].u_interp.pending_low_q[11]  south codebook row  -39.0  logic depth, 21 stages
+11.0  g_lane[1].digits_q[139]         g_lane[1].u_dot.product_q[190]        north index row     -37.7  logic depth, 14 stages
+11.0  g_lane[3].u_interp.carry_q[18]  g_lane[3].u_interp.pending_low_q[10]  south codebook row  -39.0  logic depth, 21 stages
=====  ==============================  ====================================  ==================  =====  ======================

The sum path from ``carry_q[18]`` runs 579 ps through 21 stages, mostly full
adders (the largest stage is an ``FAx1`` of 52 ps), so its own delay is spread
over the carry chain rather than held in one cell or wire. Lane 3 sits where the
two arms meet, just west of the notch, beside the codebook row. The clock costs
39 ps. Below the common buffer ``clkbuf_leaf_2_clk_core`` the launch tree is
222 ps and the capture tree 183 ps, and the 5% late and early derates on those
lengths take 20 ps, while the shorter subtree under the capture register's gate
takes the other 19 ps. The lane 1 product path has 14 stages with a 137 ps
clock-to-output on ``digits_q[139]``.

2.2 SRAM read
-------------

The following table gives the SRAM read paths.

======  ==================================  ==========================  ===========================  =====  =============================
Slack   Start                               End                         Where                        Skew   Limit
======  ==================================  ==========================  ===========================  =====  =============================
+39.5   u_index_fetch.g_bank[2]/rd_out[22]  u_index_fetch.e2_conflict   north index row              -45.8  SRAM clock to output 239.8 ps
+96.4   u_index_fetch.g_bank[5]/rd_out[16]  u_index_fetch.e2_index[50]  north index row to west arm  -37.8  SRAM clock to output 239.8 ps
+97.3   u_cb_fetch.g_bank[5]/rd_out[40]     u_cb_fetch.land_word[360]   south codebook row           -58.3  SRAM clock to output 239.8 ps
+100.5  u_cb_fetch.g_bank[5]/rd_out[51]     u_cb_fetch.land_word[371]   south codebook row           -58.3  SRAM clock to output 239.8 ps
+103.1  u_cb_fetch.g_bank[5]/rd_out[56]     u_cb_fetch.land_word[376]   south codebook row           -58.5  SRAM clock to output 239.8 ps
======  ==================================  ==========================  ===========================  =====  =============================

Every read starts with 239.8 ps of clock-to-output (218 ps typical with the
10% derate), which is an estimate from the typical view. The worst, from index
bank 2, then runs 60 um to the conflict flag at (66.7, 122.7) um, still in the
index row's band, through ten stages of conflict logic. The codebook reads
of bank 5 land 60 to 70 um to the west, at the landing registers beside the
bias SRAM, with a net skew of 58 ps against them.

2.3 SRAM address and write data
-------------------------------

The following table gives the paths into the SRAM pins.

=====  ===============  ===============================  ==================  =====  ======================
Slack  Start            End                              Where               Skew   Limit
=====  ===============  ===============================  ==================  =====  ======================
+36.4  u_bank_arb.busy  u_cb_fetch.g_bank[1]/addr_in[4]  south codebook row  -35.1  logic depth, 12 stages
+37.8  u_bank_arb.busy  u_cb_fetch.g_bank[1]/addr_in[0]  south codebook row  -35.1  logic depth, 12 stages
+47.6  u_bank_arb.busy  u_cb_fetch.g_bank[1]/addr_in[3]  south codebook row  -35.1  logic depth, 12 stages
+50.1  u_bank_arb.busy  u_cb_fetch.g_bank[1]/addr_in[6]  south codebook row  -35.1  logic depth, 12 stages
+50.4  u_bank_arb.busy  u_cb_fetch.g_bank[1]/addr_in[5]  south codebook row  -35.1  logic depth, 12 stages
=====  ===============  ===============================  ==================  =====  ======================

All five start at the arbiter's ``busy`` register at (82.8, 49.3) um, whose
clock-to-output is 122 ps, and reach the address of codebook bank 1, 73 um
west along the codebook row. The macro's setup of 55 ps (50 ps derated by 10%)
and 35 ps of skew take the rest of the cycle. This is the one-cycle
arbitration of the plan's section 4.1.

2.4 Request and return ports
----------------------------

The following table gives the port paths. For a port, skew counts from the
mean clock arrival that the budget uses.

=====  =========  ================================  ======================  ======  =====================
Slack  Start      End                               Where                   Skew    Limit
=====  =========  ================================  ======================  ======  =====================
+41.0  req_valid  u_sched.req_ready_q               notch edge to west arm  -67.7   external delay 270 ps
+49.8  req_valid  u_sched.u_request_gate.u_icg/ENA  notch edge to west arm  -212.4  external delay 270 ps
+92.1  ret_ready  u_ctrl.stall_lane_q[4]            notch edge to west arm  -60.7   external delay 270 ps
+92.4  ret_ready  u_ctrl.stall_lane_q[1]            notch edge to west arm  -60.8   external delay 270 ps
+93.5  ret_ready  u_ctrl.stall_lane_q[3]            notch edge to west arm  -60.4   external delay 270 ps
=====  =========  ================================  ======================  ======  =====================

Each port path starts from the 270 ps external delay. ``req_valid`` enters at
the notch edge and travels 130 um west to ``req_ready_q`` at (39.6, 79.2) um,
which placement put in the west arm rather than at the notch corner, and
``ret_ready`` reaches the stall registers of ``u_ctrl`` about 100 um away. The
request gate's enable has 212 ps less than the port budget, since its clock
pin sits high in the tree, yet keeps 50 ps. The return outputs have more slack
than these five.

2.5 Fill port
-------------

The following table gives the fill port paths.

======  =====================================  ===================================  =========  ======  =====================
Slack   Start                                  End                                  Where      Skew    Limit
======  =====================================  ===================================  =========  ======  =====================
+319.8  fill_tvalid                            u_fill_cdc.u_capture_gate.u_icg/ENA  fill side  -147.2  external delay 625 ps
+365.5  u_fill_cdc.u_core_reset_fill.u_stage3  fill_tready                          fill side  -2.2    external delay 625 ps
+392.2  fill_tdata[91]                         u_fill_cdc.in_data_q[91]             fill side  -43.1   external delay 625 ps
+392.4  fill_tdata[110]                        u_fill_cdc.in_data_q[110]            fill side  -43.2   external delay 625 ps
+392.5  fill_tdata[15]                         u_fill_cdc.in_data_q[15]             fill side  -43.3   external delay 625 ps
======  =====================================  ===================================  =========  ======  =====================

The fill pins sit on the west edge beside the fill crossing, and each path
keeps over 300 ps after the 625 ps external delay.

2.6 Crossing
------------

The following table gives the paths between the two clocks, each bounded by
one core period of 680 ps with the clock latency ignored.

======  ==================================  =====================  =========  =======  ======================================
Slack   Start                               End                    Where      Skew     Limit
======  ==================================  =====================  =========  =======  ======================================
+379.8  u_fill_cdc.g_entry[0].entry_q[128]  u_fill_cdc.out_q[128]  fill side  ignored  one stage, SDFHx1_ASAP7_75t_R 111.4 ps
+384.7  u_fill_cdc.g_entry[1].entry_q[11]   u_fill_cdc.out_q[11]   fill side  ignored  one stage, SDFHx1_ASAP7_75t_R 103.9 ps
+387.6  u_fill_cdc.g_entry[0].entry_q[44]   u_fill_cdc.out_q[44]   fill side  ignored  one stage, SDFHx1_ASAP7_75t_R 102.5 ps
+387.9  u_fill_cdc.g_entry[0].entry_q[22]   u_fill_cdc.out_q[22]   fill side  ignored  one stage, SDFHx1_ASAP7_75t_R 100.9 ps
+388.9  u_fill_cdc.g_entry[0].entry_q[3]    u_fill_cdc.out_q[3]    fill side  ignored  one stage, SDFHx1_ASAP7_75t_R 97.4 ps
======  ==================================  =====================  =========  =======  ======================================

The FIFO words reach the core-side output register within 270 ps, so the bound
leaves about 380 ps.

2.7 Other register to register
------------------------------

The following table gives the remaining paths within one clock.

=====  ======================  =======================  ==============================  =====  ===========================
Slack  Start                   End                      Where                           Skew   Limit
=====  ======================  =======================  ==============================  =====  ===========================
+16.8  u_addr.e1_factor_v[21]  u_addr.e2_part_high[71]  east arm to south codebook row  -39.2  logic depth, 14 stages
+20.3  u_bank_arb.busy         u_cb_fetch.direct[5]     south codebook row              -32.3  logic depth, 17 stages
+21.3  u_addr.e1_factor_v[6]   u_addr.e2_part_high[23]  east arm                        -45.3  capture clock 45.3 ps early
+23.3  u_addr.e1_factor_v[21]  u_addr.e2_part_high[69]  east arm to south codebook row  -39.2  logic depth, 14 stages
+25.4  u_bank_arb.busy         u_cb_fetch.direct[7]     south codebook row              -32.3  logic depth, 17 stages
=====  ======================  =======================  ==============================  =====  ===========================

The address unit's product split from ``e1_factor_v`` to ``e2_part_high`` in
the east arm and the arbiter's ``busy`` into the codebook fetch are the worst.
Both are 14 to 17 stages deep and lose 32 to 45 ps to skew. The weight and bias
broadcast into the lanes is not among them.

3 Hold at FF
============

The session reported a worst hold slack of 11.80 ps over every endpoint at FF.
The five worst hold paths are given in the following table.

=====  ======================================  ======================================  ==================  =====  ==========================
Slack  Start                                   End                                     Where               Skew   Limit
=====  ======================================  ======================================  ==================  =====  ==========================
+11.8  g_lane[0].capture_bias_q[13]            g_lane[0].u_dot.bias_q[13]              north index row     +18.4  capture clock 18.4 ps late
+12.0  g_lane[0].capture_bias_q[18]            g_lane[0].u_dot.bias_q[18]              north index row     +19.2  capture clock 19.2 ps late
+12.2  g_lane[2].capture_bias_q[7]             g_lane[2].u_dot.bias_q[7]               west arm            +21.5  capture clock 21.5 ps late
+12.5  g_lane[0].u_interp.landing_word_q[249]  g_lane[0].u_interp.landing_word_q[185]  south codebook row  +9.1   capture clock 9.1 ps late
+12.6  u_sched.slot_wr_data[10]                u_index_fetch.g_bank[3]/wd_in[10]       north index row     +16.2  hold time 50.0 ps
=====  ======================================  ======================================  ==================  =====  ==========================

The three worst are the bias word's move from the capture register to the dot
product's bias register in lanes 0 and 2, two stages of 46 ps. The clock of
``capture_bias_q`` arrives about 33 ps before that of ``bias_q``, and 18 to 22
ps of that remain after the pessimism. The fourth is a scan link inside lane
0's landing buffer, timed at its scan input in the func mode too. The fifth is an index bank's write data, where the macro's hold time of
50 ps (its typical view, with the 10% derate) decides, and is an estimate.

4 Against sign-off
==================

Sign-off reads the same DEF with its own extraction. Its figures for this
layout (runs 6 and 7) and the script's are given in the following table.

==========================  ==========  ==========  ==========
Figure                      Sign-off    Script      Difference
==========================  ==========  ==========  ==========
setup WNS at SS             +15.12 ps   +10.62 ps   -4.51 ps
hold WNS at FF              +11.36 ps   +11.80 ps   +0.45 ps
==========================  ==========  ==========  ==========

The script is 4.5 ps pessimistic on setup and 0.45 ps optimistic on hold. Its
worst setup path is lane 3's sum, which sign-off gives 16.19 ps, and sign-off's
worst endpoint (lane 2's ``product_q[30]``) gets 12.93 ps here, and 13.54 ps
from sign-off's start point ``capture_weight_q[9]``. Of the 40 paths above, 32
have the same start and end as sign-off's worst path to that endpoint. On those the script differs from sign-off by -7.8 to +3.9 ps at SS
and by -0.4 to +1.2 ps at FF. The difference comes from the parasitics. A test
session that extracted the same DEF with OpenROAD's own extractor, instead of
reading the final stage's SPEF, gave +18.15 ps at SS, so sign-off's own
extraction lies between the two. That session is not part of the target. Seven
of the other eight endpoints have a worse path in another group (for the
crossing words, a core-side path from the read pointer), and sign-off lists
``fill_tready`` among its output checks, so these are not compared.

5 What was not covered
======================

Only the func mode was timed, setup at SS and hold at FF. Shift mode, the
typical corner, hold at SS, recovery, removal and pulse width were not, and
sign-off covers them. One path is kept for each endpoint, so a second path into
an endpoint that is already listed does not show. The region names come from
the 10 um and 30 um bands above and are a guide, not a placement check.
Figures through the SRAMs are estimates, because the macros have a typical view
only.

The script was seen to fail on bad inputs. With ``WORST_SPEF`` naming a file
that does not exist, ``make worst-paths`` stopped before reading the layout.
Run by hand with ``CORNER=FF`` and the SS Liberty files, the script stopped on
the first file. A copy of the func constraints with the fill ports made false
paths, in ``build/ntd/checks/bad/`` and not kept in the repository, was given
as ``WORST_SDC``, and the SS session stopped after its report. The three runs
gave the following lines, and each exited with a nonzero status.

.. code-block:: text

   FAIL worst_paths: build/ntd/views/missing.spef is missing
   FAIL worst_paths: Liberty file asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz is not of corner FF
   fill port: no path
   FAIL worst_paths: no setup path in: fill port

The two sessions took about four minutes together, on one thread each.
