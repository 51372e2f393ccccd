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
propagated clocks, and the extracted SPEF of the views stage
(``build/ntd/views/ntd.spef``). Setup is timed at SS and hold at FF, with each
corner's own Liberty files and the SRAMs' typical view. The core period comes
from ``CORE_PERIOD_PS``. The run recorded here is at 625 ps, the period of the
1.6 GHz grade, which binds, since the same layout is also signed off at 680 ps
for the 1.47 GHz grade. It is on the final layout of commit 5edbf75 (runs
table, run 23), built at 8 threads, with the script of commit 9cec2e6,
unchanged since. ``WORST_DEF`` and ``WORST_SPEF`` point it at another layout.

Each group keeps the worst path of each endpoint and then its five worst
endpoints. The setup groups follow those of the failing-endpoint list and are
chosen by the endpoint. A port path that ends at a clock gate or at a
front-end register therefore also appears in that group, and an SRAM read
into a fetch register in both the read group and the fetch group. The groups
are defined in the following table.

=============================  ===================================================
Group                          Paths
=============================  ===================================================
lane                           to the registers of the five lanes, from the same
                               clock
SRAM read                      from the clock pin of any of the 18 macros
SRAM address and write data    to any input pin of the macros
arbitration and fetch          to the registers of ``u_bank_arb``,
                               ``u_cb_fetch`` and ``u_index_fetch``, from the
                               same clock
address unit                   to the registers of ``u_addr``, from the same
                               clock
clock-gate enables             to the enable of every clock gate, from the same
                               clock
request and return ports       from ``req_*`` and ``ret_ready``, to ``req_ready``,
                               ``ret_valid`` and ``ret_data``
fill port                      from ``fill_t*`` inputs, to ``fill_tready``
crossing                       from clk_fill to clk_core and back
remaining front-end registers  to every other register, from the same clock
                               (scheduler, weights, return, control,
                               configuration and fill crossing)
=============================  ===================================================

The report titles the last two groups "fill and core crossing" and
"scheduler, weights, return, control and fill".

The record covers the func mode only. The scan ports are timed against the
chip's scan route in the shift mode, as the record "Scan ports and scan enable
in the shift mode" describes, and the func mode bounds them by one core period
with the clock latency ignored. In the shift mode the 1.6 GHz sign-off run of
run 23 gives them 2,669.0 ps of slack or more at SS. The reset ports are
asynchronous, and their recovery check at SS keeps 392.5 ps in the same run.
Neither is grouped here.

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
negative figure costs setup and a positive one costs hold. For a port, skew
counts from the clock arrival that the port's budget uses. Names drop the
register suffixes (``$_DFF_P_``, ``$_SDFF_PP0_``, ``$_SDFFE_PP0P_`` and
``$_DFFE_PP_``), ``u_lane.``, ``.u_sram.u_macro`` and the pins ``QN`` and
``D``.

2 Setup at SS
=============

The session reported a worst setup slack of 15.72 ps over every endpoint at
SS, and every group meets. The worst paths of each group follow.

2.1 Lane
--------

The five worst lane paths are four dot products and one interpolation sum, as
the following table shows.

=====  ===============================  ===================================  ======================  =====  ======================
Slack  Start                            End                                  Where                   Skew   Limit
=====  ===============================  ===================================  ======================  =====  ======================
+15.7  g_lane[4].digits_q[180]          g_lane[4].u_dot.product_q[254]       west arm                -15.6  logic depth, 16 stages
+16.6  g_lane[2].capture_weight_q[124]  g_lane[2].u_dot.product_q[255]       notch edge              -32.2  logic depth, 17 stages
+17.5  g_lane[4].digits_q[40]           g_lane[4].u_dot.product_q[62]        west arm                -16.0  logic depth, 19 stages
+18.2  g_lane[4].digits_q[99]           g_lane[4].u_dot.product_q[142]       fill side               -15.3  logic depth, 19 stages
+18.5  g_lane[2].u_interp.carry_q[0]    g_lane[2].u_interp.pending_low_q[5]  east arm to notch edge  -34.8  logic depth, 18 stages
=====  ===============================  ===================================  ======================  =====  ======================

Logic depth limits them. The product path of lane 4 takes 554.2 ps in 16
stages within 9.9 um, 128.1 ps of it the clock-to-output of ``digits_q[180]``.
After the register its largest cell is an ``OA22x2`` of 45.8 ps, and it loses
only 15.6 ps to skew. The two lane 2 paths lose 32.2 and 34.8 ps to skew,
which their shorter data of 537.5 and 519.0 ps makes up. The fourth path is
marked fill side only because lane 4's registers there lie within 30 um of the
west edge. The record "Runs 19 to 23: closing the 1.6 GHz grade" splits the
worst product and sum paths by stage against their budgets in its section 4.

2.2 SRAM read
-------------

The following table gives the SRAM read paths.

=====  ==================================  ==========================  ===========================  =====  =============================
Slack  Start                               End                         Where                        Skew   Limit
=====  ==================================  ==========================  ===========================  =====  =============================
+33.1  u_index_fetch.g_bank[5]/rd_out[8]   u_index_fetch.e2_conflict   north index row              -33.6  SRAM clock to output 239.8 ps
+77.7  u_cb_fetch.g_bank[0]/rd_out[44]     u_cb_fetch.land_word[108]   south codebook row           -43.0  SRAM clock to output 239.8 ps
+78.9  u_index_fetch.g_bank[5]/rd_out[25]  u_index_fetch.e2_index[69]  north index row to west arm  -32.1  SRAM clock to output 239.8 ps
+86.3  u_cb_fetch.g_bank[4]/rd_out[38]     u_cb_fetch.land_word[486]   south codebook row           -41.4  SRAM clock to output 239.8 ps
+87.3  u_index_fetch.g_bank[5]/rd_out[17]  u_index_fetch.e2_index[41]  north index row to west arm  -38.9  SRAM clock to output 239.8 ps
=====  ==================================  ==========================  ===========================  =====  =============================

Every read starts with 239.8 ps of clock-to-output, the typical view's figure
with the 10% derate, so these figures are estimates. The worst, from index
bank 5, runs 30.5 um to the conflict flag at (71.4, 122.7) um through nine
stages of comparison logic, whose largest cells are an ``XNOR2x2`` of 80.1 ps
and an ``AO32x1`` of 70.3 ps. The reads of codebook bank 0, at the west end of
the codebook row, reach the landing registers 88.5 um to the east through four
stages, whose ``AO32x1`` and ``AO221x1`` cells take 78.1 and 76.4 ps. Index
bank 5 also reaches E2 index registers in the west arm, 74.5 and 144.0 um
away, in four and five stages. Sign-off's worst path into ``land_word[486]``
starts at a register of the arbiter instead (section 4).

2.3 SRAM address and write data
-------------------------------

The following table gives the paths into the SRAM pins.

=====  =======================  ==================================  ==================  =====  ======================
Slack  Start                    End                                 Where               Skew   Limit
=====  =======================  ==================================  ==================  =====  ======================
+67.1  u_bank_arb.busy          u_cb_fetch.g_bank[3]/addr_in[6]     south codebook row  -23.2  logic depth, 13 stages
+70.6  u_sched.slot_wr_sram[1]  u_index_fetch.g_bank[3]/addr_in[3]  north index row     -20.0  logic depth, 9 stages
+70.7  u_sched.slot_wr_sram[1]  u_index_fetch.g_bank[3]/addr_in[7]  north index row     -20.0  logic depth, 9 stages
+70.8  u_sched.slot_wr_sram[1]  u_index_fetch.g_bank[3]/addr_in[6]  north index row     -20.0  logic depth, 9 stages
+70.9  u_sched.slot_wr_sram[1]  u_index_fetch.g_bank[3]/addr_in[5]  north index row     -20.0  logic depth, 9 stages
=====  =======================  ==================================  ==================  =====  ======================

Each path pays the macro's setup of 55.0 ps, the typical view's with the 10%
derate. The worst starts at the arbiter's ``busy`` register at (119.8, 52.2)
um, with 63.7 ps of clock-to-output, and reaches the address of codebook bank
3, 55.0 um away, through 13 stages. Four of them are three inverters and a
buffer placed by rebuffering (17.5 to 43.9 ps), and the last is a hold buffer
of 62.0 ps (``hold10422``) after an ``AO32x2`` of 62.6 ps. The scheduler's
``slot_wr_sram[1]``, with 101.6 ps of clock-to-output, reaches the address of
index bank 3, 24.5 um away, through nine stages, of which an ``AO32x1`` of
82.7 ps and an ``AND2x2`` of 65.7 ps are the largest. Skew costs these paths
only 20.0 to 23.2 ps.

2.4 Arbitration and fetch
-------------------------

The following table gives the paths into the registers of the arbiter and the
index and codebook fetch.

=====  =================================  =========================  ==============================  =====  =============================
Slack  Start                              End                        Where                           Skew   Limit
=====  =================================  =========================  ==============================  =====  =============================
+33.1  u_index_fetch.g_bank[5]/rd_out[8]  u_index_fetch.e2_conflict  north index row                 -33.6  SRAM clock to output 239.8 ps
+35.4  u_index_fetch.e2_index[31]         u_cb_fetch.direct[1]       west arm to south codebook row  -28.0  logic depth, 14 stages
+36.1  u_index_fetch.e2_index[31]         u_cb_fetch.direct[2]       west arm to south codebook row  -27.8  logic depth, 14 stages
+37.1  u_index_fetch.e2_index[0]          u_cb_fetch.direct[3]       west arm to south codebook row  -22.4  logic depth, 15 stages
+38.9  u_bank_arb.busy                    u_bank_arb.pending[2]      south codebook row              -35.9  logic depth, 18 stages
=====  =================================  =========================  ==============================  =====  =============================

The first row is the index read of section 2.2, since the conflict flag is a
register of the index fetch. The index register ``e2_index[31]`` at (35.2,
116.2) um, with 95.5 ps of clock-to-output, drives 14 stages into the direct
flags of the codebook fetch, 73 to 75 um to the south, and ``e2_index[0]``
drives 15 stages into ``direct[3]``. The arbiter's ``busy`` register reaches
``pending[2]`` 76.8 um to the west along the codebook row through 18 stages,
the largest after the register a rebuffering ``BUFx3`` of 43.9 ps. Logic
depth limits them, with 22.4 to 35.9 ps of skew.

2.5 Address unit
----------------

The following table gives the paths into the address unit.

=====  =======================  =======================  ======================  =====  ======================
Slack  Start                    End                      Where                   Skew   Limit
=====  =======================  =======================  ======================  =====  ======================
+17.9  u_addr.e2_part_high[49]  u_addr.e3_weight[39]     notch edge to east arm  -25.1  logic depth, 18 stages
+19.3  u_addr.e1_factor_v[31]   u_addr.e2_part_high[82]  east arm                -29.5  logic depth, 16 stages
+24.6  u_addr.e2_part_high[60]  u_addr.e3_weight[47]     notch edge to east arm  -25.4  logic depth, 18 stages
+25.1  u_addr.e1_factor_v[22]   u_addr.e2_part_high[59]  east arm                -29.1  logic depth, 17 stages
+26.0  u_addr.e1_factor_u[2]    u_addr.e2_part_high[11]  east arm                -37.7  logic depth, 13 stages
=====  =======================  =======================  ======================  =====  ======================

All five lie in the east arm within 16 um, the two from ``e2_part_high`` in
the band along the notch's south edge. The partial products from
``e1_factor_*`` into ``e2_part_high`` take 13 to 17 stages, and the weight
stage from ``e2_part_high`` into ``e3_weight`` 18 stages. No cell after the
launch register takes more than 67.7 ps (an ``FAx1``), and skew costs 25.1 to
37.7 ps, so logic depth limits them.

2.6 Clock-gate enables
----------------------

The following table gives the paths into the enables of the clock gates.

=====  ==========================  ===========================================  ==============================  ======  ============================
Slack  Start                       End                                          Where                           Skew    Limit
=====  ==========================  ===========================================  ==============================  ======  ============================
+55.7  req_valid                   u_sched.u_request_gate.u_icg/ENA             notch edge to west arm          -170.3  external delay 270 ps
+66.9  u_weight_seq.state_q[0]     u_weight_seq.u_weight_sram.u_gate.u_icg/ENA  west arm to notch edge          -77.8   capture clock 77.8 ps early
+73.2  u_cfg.remaining_q[0]        u_cfg.u_data_gate.u_icg/ENA                  fill side                       -122.6  capture clock 122.6 ps early
+80.5  u_weight_seq.state_q[0]     u_weight_seq.u_bias_sram.u_gate.u_icg/ENA    west arm to south codebook row  -77.2   capture clock 77.2 ps early
+88.0  g_lane[2].capture_output_q  g_lane[2].u_output_tag_gate.u_icg/ENA        notch edge to east arm          -74.3   capture clock 74.3 ps early
=====  ==========================  ===========================================  ==============================  ======  ============================

A gate heads the tree of its own registers, so its clock pin is reached
early, and its enable path loses that lead as skew. ``req_valid`` reaches the
request gate in three stages (69.1 ps), but the gate is clocked at 155.4 ps,
170.3 ps ahead of the 325.7 ps from which the port's budget counts, and it
asks 38.8 ps of setup. The weight sequencer's ``state_q[0]`` in the west arm
reaches the gates of the weight and bias SRAMs, 167.2 and 107.8 um away,
through ten stages, and their clock comes 77.8 and 77.2 ps early. The
configuration decoder's data gate is clocked 122.6 ps early, behind an enable
path of seven stages. The record "Runs 19 to 23: closing the 1.6 GHz grade"
gives the leads of the gates in its section 7.

2.7 Request and return ports
----------------------------

The following table gives the port paths.

=====  =========  ================================  ======================  ======  =====================
Slack  Start      End                               Where                   Skew    Limit
=====  =========  ================================  ======================  ======  =====================
+23.7  req_valid  u_sched.req_ready_q               notch edge              -38.6   external delay 270 ps
+55.7  req_valid  u_sched.u_request_gate.u_icg/ENA  notch edge to west arm  -170.3  external delay 270 ps
+71.4  ret_ready  u_ctrl.stall_weight_q             notch edge to west arm  -45.4   external delay 270 ps
+71.8  ret_ready  u_ctrl.stall_lane_q[4]            notch edge to west arm  -45.1   external delay 270 ps
+88.8  ret_ready  u_ctrl.stall_lane_q[0]            notch edge              -37.6   external delay 270 ps
=====  =========  ================================  ======================  ======  =====================

Each port path starts from the 270 ps external delay, counted from 325.7 ps in
this session. ``req_valid`` enters at the notch edge and reaches the ready
register ``req_ready_q`` at (158.1, 85.2) um, 15.7 um away, in 250.4 ps. The
path passes two full adders, an ``AO32x1`` of 48.6 ps and a hold buffer of
44.2 ps (``hold10736``). ``ret_ready`` reaches the stall registers of
``u_ctrl`` 52 to 122 um away in six stages of 156.1 ps. The return outputs
keep more slack than these five, and sign-off's output check gives
``req_ready`` 95.8 ps at SS.

2.8 Fill port
-------------

The following table gives the fill port paths.

======  ============================  ===================================  =========  =====  =====================
Slack   Start                         End                                  Where      Skew   Limit
======  ============================  ===================================  =========  =====  =====================
+400.2  fill_tvalid                   u_fill_cdc.u_capture_gate.u_icg/ENA  fill side  -94.8  external delay 625 ps
+406.0  u_ctrl.u_fill_reset.u_stage3  fill_tready                          fill side  +2.5   external delay 625 ps
+406.9  fill_tdata[42]                u_fill_cdc.in_data_q[42]             fill side  -31.9  external delay 625 ps
+407.8  fill_tdata[10]                u_fill_cdc.in_data_q[10]             fill side  -32.2  external delay 625 ps
+408.4  fill_tdata[64]                u_fill_cdc.in_data_q[64]             fill side  -31.9  external delay 625 ps
======  ============================  ===================================  =========  =====  =====================

The fill pins sit on the west edge, the data pins within 2.8 um of their
capture registers. Each data path carries its input buffer and three hold
buffers (101.2 ps of hold buffers for ``fill_tdata[42]``), and still keeps over
400 ps after the 625 ps external delay. ``fill_tvalid`` reaches the capture
gate in 54.4 ps, and the gate is clocked 94.8 ps early. ``fill_tready`` is
driven from the third stage of the fill reset synchronizer, which takes
104.5 ps from clock to output, through two gates and the output buffer.

2.9 Crossing
------------

The following table gives the paths between the two clocks, each bounded by
one core period of 625 ps with the clock latency ignored.

======  ==================================  =====================  ============================  =======  ======================================
Slack   Start                               End                    Where                         Skew     Limit
======  ==================================  =====================  ============================  =======  ======================================
+314.1  u_fill_cdc.g_entry[1].entry_q[47]   u_fill_cdc.out_q[47]   fill side                     ignored  one stage, SDFHx1_ASAP7_75t_R 121.1 ps
+320.4  u_fill_cdc.g_entry[2].entry_q[70]   u_fill_cdc.out_q[70]   fill side to north index row  ignored  one stage, SDFHx1_ASAP7_75t_R 101.4 ps
+321.3  u_fill_cdc.g_entry[1].entry_q[93]   u_fill_cdc.out_q[93]   fill side to north index row  ignored  one stage, SDFHx1_ASAP7_75t_R 103.7 ps
+321.4  u_fill_cdc.g_entry[0].entry_q[103]  u_fill_cdc.out_q[103]  fill side to north index row  ignored  one stage, SDFHx1_ASAP7_75t_R 102.8 ps
+325.0  u_fill_cdc.g_entry[1].entry_q[58]   u_fill_cdc.out_q[58]   fill side                     ignored  one stage, SDFHx1_ASAP7_75t_R 105.5 ps
======  ==================================  =====================  ============================  =======  ======================================

The FIFO words reach the core-side output register in four stages and at most
274.6 ps, so the bound leaves over 314 ps. Each starts with 101.4 to 121.1 ps
of clock-to-output on an RVT register. The ends at y = 120.0 to 121.1 um fall
within 10 um of an index row macro and take its name, yet lie beside the fill
crossing. Sign-off's worst path into each of these five words starts at the
core-side read pointer instead (section 4).

2.10 Remaining front-end registers
----------------------------------

The following table gives the remaining paths within one clock.

=====  =====================  ============================  ==========  =====  ======================
Slack  Start                  End                           Where       Skew   Limit
=====  =====================  ============================  ==========  =====  ======================
+23.7  req_valid              u_sched.req_ready_q           notch edge  -38.6  external delay 270 ps
+28.2  u_sched.slot_net_q[1]  u_sched.queue_member_q[5][0]  west arm    -36.7  logic depth, 17 stages
+30.6  u_sched.slot_net_q[1]  u_sched.queue_member_q[2][3]  west arm    -37.2  logic depth, 17 stages
+31.9  u_sched.slot_net_q[1]  u_sched.queue_member_q[8][3]  west arm    -37.6  logic depth, 18 stages
+33.9  u_sched.slot_net_q[1]  u_sched.queue_member_q[1][0]  west arm    -37.1  logic depth, 17 stages
=====  =====================  ============================  ==========  =====  ======================

The first row is the ``req_valid`` path of section 2.7. The scheduler's
``slot_net_q[1]``, with 103.1 to 105.2 ps of clock-to-output, drives 17 or 18
stages into the queue membership registers 8 to 16 um away in the west arm,
and loses 36.7 to 37.6 ps to skew.

3 Hold at FF
============

The session reported a worst hold slack of 6.86 ps over every endpoint at FF.
The script ranks hold over every endpoint as one group, not by the groups of
setup. The five worst hold paths are given in the following table.

=====  ====================================  =======================================  ===============  =====  =========================
Slack  Start                                 End                                      Where            Skew   Limit
=====  ====================================  =======================================  ===============  =====  =========================
+6.9   g_lane[3].u_interp.pending_low_q[20]  g_lane[3].u_interp.pending_low_q[23]/SI  west arm         +6.1   capture clock 6.1 ps late
+6.9   u_sched.slot_wr_data[12]              u_index_fetch.g_bank[0]/wd_in[12]        north index row  +14.2  hold time 50.0 ps
+7.0   g_lane[4].u_interp.digits_q[90]       g_lane[4].u_interp.digits_q[88]/SI       west arm         +3.8   hold time 7.2 ps
+7.0   g_lane[3].u_interp.pending_low_q[19]  g_lane[3].u_interp.pending_low_q[22]/SI  west arm         +6.1   hold time 7.1 ps
+7.0   u_addr.e2_part_high[57]               u_addr.e2_part_high[65]/SI               east arm         +3.5   hold time 7.0 ps
=====  ====================================  =======================================  ===============  =====  =========================

Four of the five end at a scan input (``SI``) and start at the previous
register of the chain, 1.3 to 2.4 um away, through one wire. The func mode
holds ``scan_en`` at 0, but the flip-flop's hold check at ``SI`` stays, and
sign-off times it the same way. Their data takes 25.4 to 27.8 ps from clock to
output against hold times of 5.9 to 7.2 ps and 3.5 to 6.1 ps of skew. The
write data of index bank 0 from the scheduler's ``slot_wr_data[12]``, 35.1 um
away, passes the register's 52.5 ps, an ``INVx8`` of 17.6 ps and 9.0 ps of
wire, against the macro's hold time of 50.0 ps. The fill data inputs, which
led this table on the layout of release 1.0, keep 10.2 ps or more in
sign-off's FF hold report (``fill_tdata[65]``).

4 Against sign-off
==================

Sign-off times the same layout with its own extraction. Its figures are those
of the whole run of the 1.6 GHz configuration with ``--record`` on run 23,
which gave SIGNOFF PASS. Both sets of figures are given in the following
table.

===============  ==========  =========  ==========
Figure           Sign-off    Script     Difference
===============  ==========  =========  ==========
setup WNS at SS  +15.716 ps  +15.72 ps  0.00 ps
hold WNS at FF   +6.863 ps   +6.86 ps   0.00 ps
===============  ==========  =========  ==========

Both name the same worst paths, lane 4's ``digits_q[180]`` to
``product_q[254]`` for setup and lane 3's ``pending_low_q[20]`` to
``pending_low_q[23]/SI`` for hold. The five worst ``clk_core`` paths of
sign-off's setup report at SS are the first four lane paths and the first
address unit path above, and the five of its FF hold report are those of
section 3, in the same order. The 1.47 GHz run on the same layout gave
+70.716 ps on the same setup path and the same hold figure.

Sign-off also lists the worst path of every endpoint. Of the 50 setup rows
above (47 paths, since three appear in two groups), 44 have the same start as
sign-off's worst path to that endpoint, and so do all five hold rows. On the
32 such setup rows through registers and SRAMs, and on the hold rows, the two
agree within 0.05 ps, the rounding of the tables. Both read the same
parasitics, since sign-off's extracted SPEF of each corner in that run is the
views SPEF line for line, its date aside.

On the 12 port rows the script differs from sign-off by 1.39 to 1.49 ps. It
gives the request port inputs 1.39 to 1.47 ps more slack, the fill inputs 1.42
to 1.49 ps less and ``fill_tready`` 1.46 ps more. Both count a port's budget
from the clock arrival at one register that the constraints take for the
clock's mean, and on the fill port the two sessions take different registers.
The script takes ``u_fill_cdc.g_entry[0].entry_q[102]`` at 200.13 ps, and
sign-off ``u_fill_cdc.g_entry[0].entry_q[92]`` at 198.70 ps. Why the choice
differs was not traced, and the script's report does not name the register of
the request port.

Of the other six setup rows, sign-off's worst path into the five crossing words
starts at the core-side read pointer (``u_fill_cdc.rd_ptr_q``, 92.1 to 186.0
ps of slack). That path lies within ``clk_core`` and falls in the group of the
remaining front-end registers, below its five. Into ``land_word[486]`` it
starts at the arbiter's ``held_bank[14]`` with 66.8 ps, below the five of the
arbitration and fetch group. These six are not compared.

5 Against release 1.1
=====================

The final layout of release 1.1 (run 18) was signed off at 680 ps only. The
same script was run on it at 625 ps, with ``CORE_PERIOD_PS=625`` and
``WORST_DEF`` and ``WORST_SPEF`` naming that layout's final DEF and views
SPEF. The worst slack of each group on both layouts is given in the following
table, with the sign-off figures of each layout.

=================================  =======  =======
Worst slack (ps)                   run 18   run 23
=================================  =======  =======
lane                               -40.9    +15.7
SRAM read                          -16.9    +33.1
SRAM address and write data        +24.0    +67.1
arbitration and fetch              -27.8    +33.1
address unit                       -37.4    +17.9
clock-gate enables                 -28.0    +55.7
request and return ports           -28.0    +23.7
fill port                          +358.6   +400.2
crossing                           +330.8   +314.1
remaining front-end registers      -21.9    +23.7
setup, every endpoint at SS        -40.90   +15.72
hold, every endpoint at FF         +6.70    +6.86
sign-off setup WNS at SS, 680 ps   +14.095  +70.716
sign-off setup WNS at SS, 625 ps   not run  +15.716
sign-off hold WNS at FF            +6.703   +6.863
=================================  =======  =======

On release 1.1 eight of the ten groups miss at 625 ps. Its worst path there,
lane 1's ``digits_q[164]`` to ``product_q[221]``, is also the worst path of
its sign-off at 680 ps. Run 23 meets in every group, with the threshold plan
of registers and clock gates and the SLVT clock tree that the record "Runs 19
to 23: closing the 1.6 GHz grade" gives in its sections 5 and 6. Only the
crossing group lost slack (16.7 ps). Its worst FIFO word takes 274.6 ps
against 249.6 ps, of which 121.1 ps against 100.7 ps is the clock-to-output of
the entry register. The script records slack and does not judge it, so the SS
session on release 1.1 ended with its PASS line at -40.90 ps.

6 What was not covered
======================

Only the func mode was timed, setup at SS and hold at FF. Shift mode, the
typical corner, hold at SS, recovery, removal and pulse width were not, and
sign-off covers them (hold at SS keeps 21.7 ps in the 1.6 GHz run). The
script did not time the 1.47 GHz grade. One path is kept for each endpoint,
so a second path into an endpoint that is already listed does not show, and a
path shows only in the groups of its endpoint, so the worst paths into the
crossing words appear in no table. The region names come from the 10 um and
30 um bands above and are a guide, not a placement check. Figures through the
SRAMs are estimates, because the macros have a typical view only. The two
sessions on release 1.1's layout took 2 minutes 27 seconds together. Those on
the layout of run 23 were not repeated for this record, and their run time
was not kept. The SS session of the third bad-input case below gave every
other group of the SS report line for line.

The script was seen to fail on bad inputs, on the layout of run 23 and with
the same script. With ``WORST_SPEF`` naming a file that does not exist,
``make worst-paths`` stopped before reading the layout. Run by hand with
``CORNER=FF`` and the SS Liberty files, the script stopped on the first file.
A copy of the func constraints with the fill ports made false paths, in
``build/bad/`` and not kept in the repository, was given as ``WORST_SDC``, and
the SS session stopped after its report. The three runs gave the following
lines, and each exited with a nonzero status.

.. code-block:: text

   FAIL worst_paths: build/bad/missing.spef is missing
   FAIL worst_paths: Liberty file asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz is not of corner FF
   fill port: no path
   FAIL worst_paths: no setup path in: fill port
