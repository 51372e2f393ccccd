.. ============================================================================
.. crosstalk_layout.rst : layout of release 1.6 against crosstalk
.. ============================================================================

=============================================
Runs 41 to 51: a layout built for crosstalk
=============================================

1 Causes and fixes
==================

Release 1.5's layout misses its crosstalk bound mostly through the clock
(record "Causes of the crosstalk bound misses and data limits"). At 625 ps,
3,630 of the 5,544 failing setup endpoints meet once the clock's change is
given back, 204 fail through weak drivers on long wires, and most hold
misses at FF are the clock's, while those at SS are the request inputs',
whose budget counts from a reference register that the bound moves early.
The flow was changed at each cause, and the layout was rebuilt from
synthesis. The following table gives each change and the causes that it
addresses.

==========================================  ====================================================
Change                                      Cause
==========================================  ====================================================
data slew limit of 300 ps, repair wire      weak drivers on long, coupled wires
length of 80 um at every stage
trunk rule at double spacing, drawn         coupling on the shared clock path
scan_en buffer tree by sink clusters        long scan-enable branches behind weak repair cells
hold margins by capture group               early shift at the request and scan inputs and at
                                            the weight SRAM's write data
ECO and recovery on sign-off's extraction   repair closed on the router's own, which lists less
                                            coupling
constrained endpoints of every scene        a mode left unconstrained by the order of the SDCs
==========================================  ====================================================

A spacing rule on the clock nets at the clock tree stage (``-apply_ndr
full``) was tried too (run 43). It put a rule on 799 nets against 459 and
changed the bound's setup by -4.2 ps and hold by under 1 ps, so it was not
kept.

2 Data slew and wire length
===========================

The derived limits, 115 ps with margins of 30% and 45% and a wire length of
35 um, would need more cells than the floorplan holds. Placement trials
(placement stage alone, on the same netlist) gave the following cell counts
and utilization of the L. Release 1.5 placed 66,675 cells at 64.35%.

.. code-block:: text

   slew limit  margins  wire length  placed cells  L utilization  WNS at 625 ps
   100 ps      0%       none         92,321        68.80%         +25.7 ps
   150 ps      0%       150 um       74,584        65.96%         +23.9 ps
   150 ps      10%      100 um       74,402        65.90%         +13.8 ps
   180 ps      10%      100 um       71,989        65.87%         +15.1 ps
   200 ps      0%       80 um        71,002        65.43%         +10.9 ps
   200 ps      0%       120 um       69,985        65.11%         +13.1 ps
   250 ps      0%       80 um        67,976        64.75%         +9.9 ps
   none        0%       80 um        66,704        64.44%         +8.6 ps

The whole flow adds about 1% of the L after placement (hold buffers, tree
and ECO). Run 41 (100 ps, 20% margins, 80 um) ended at 95,537 cells and
69.98%, and run 42 (200 ps, 80 um) at 74,035 cells and 66.37%, both over
the 66% of the floorplan check. Run 50 (250 ps, 80 um) ended at 66.04%, so
the limit was raised to 300 ps, just inside the kit's tables, with the wire
length of 80 um kept. On release 1.5's final layout no pin exceeded 300 ps
at SS, 9 exceeded 250 ps, 82 exceeded 200 ps and 46,331 exceeded 100 ps.

3 Trunk rule
============

The width tables of M5 and M7 admit only the default width and five times
it and more, and the router drew the rule of double width at the default
width on every wire. ``make check-trunk-rule`` (``scripts/check_trunk_rule.py``)
measures the share of each trunk net's M5 and M7 wiring drawn under the
rule. The following table gives it.

.. code-block:: text

   layout                       trunk nets  on M5 and M7   under the rule   verdict
   release 1.5 (double width)   391         5,532.4 um     0.0 um (0%)      FAIL, 222 nets under 90%
   run 41 (double spacing)      426         6,445.4 um     6,444.7 um       PASS
   run 51 (delivered)           399         5,576.8 um     5,575.9 um       PASS

The rule is drawn at double spacing and the default width. Run 41 and every
later layout carry it on all but the stubs at the clock pins.

4 Scan-enable tree
==================

Timing-driven global placement buffers ``scan_en`` on its own, and on
release 1.5 the electrical repair had grown that into 948 nets of BUFx3 and
INVx1 to INVx4 repair cells, 70 of which failed the glitch screen. The
placement stage now takes those buffers out (1,013 to 1,189 in runs 42 to
46) and builds a tree by sink clusters (plan, section 6.3). Left to repair,
the tree's drivers were sized down to the smallest that met the slew limit
(run 46: the 169 BUFx8 of level 1 became BUFx2, and 18 slew buffers were
added on leaf nets), so from run 47 its cells and nets were kept from
repair. Kept leaves of up to 32 sinks over 30 um behind a BUFx3 then left 230
SE pins over the data slew limit in sign-off's electrical check (run 49), so
from run 50 only the levels above the leaves are kept. On the delivered
layout (run 51) the tree has 7 levels over 16,003 sinks: 550 leaves, which
repair sized to BUFx2, then 103 BUFx4 and 27 BUFx8 above them.

5 Hold margins by group
=======================

At the bound, the request inputs missed hold by 50.5 ps at SS and 33.2 ps at
FF in run 42, with 22 to 23 ps at factor 1, and the weight SRAM's write
data by 19.8 ps at FF in the shift mode. The flow now sets hold uncertainty
at the clock pins of each group, above the stage's own margin, as given in
the following table. Sign-off's constraints carry none of it.

.. code-block:: text

   group         clock pins   margin   bound hold before (run 42)       after (run 46)
   request       78           60 ps    -50.5 ps SS, -33.2 ps FF         +5.9 ps SS, met at FF
   scan          8            40 ps    -33.9 ps SS shift (run 44)       +5.9 ps SS
   weight_sram   1            50 ps    -19.0 ps FF (run 44)             met at FF

A margin of 50 ps at every SRAM (run 45) added 2,851 hold
buffers in all and filled 66.17% of the L, so the margin stands at the weight
SRAM alone, the only SRAM that missed.

6 Repair on sign-off's extraction
=================================

The ECO stage now writes its layout, extracts it with openroad and the kit's
rules as sign-off does, and repairs on that extraction, again after each
round of incremental routing. On release 1.5's routed layout the router's own
extraction gave the totals below against openroad's (each coupling capacitor
counted on both of its nets), which is why a repair closed on it missed on
sign-off's.

.. code-block:: text

   figure                       router      openroad, sign-off's rules
   ground capacitance           65,032.6 fF  42,355.7 fF
   coupling capacitance         24,353.1 fF  39,463.9 fF
   setup WNS, SS func           +8.9 ps      +12.8 ps
   hold WNS, FF func            +3.0 ps      +2.0 ps

Recovery times on the ECO's SPEF, and the final stage on openroad's
extraction of the final layout, on which the router's own had read -10.6 ps
of setup at SS against +9.8 ps.

7 Constrained endpoints
=======================

The ECO and recovery stages read each mode's SDC after every scene existed.
In openroad that left the func mode without a constrained endpoint (0 setup
and 0 hold endpoints in both func scenes, probe on release 1.5's database),
while the router constrained it. Each stage now reads a mode's SDC right
after its own scenes and parasitics, and every stage that times several
scenes (clock tree, route, ECO, recovery, final) counts the constrained
setup and hold endpoints of each scene into its report and stops on a scene
with none (FLW-70). The probe with the old order stopped on the func scenes.
The fixed order gives the following counts, the same at SS and FF.

.. code-block:: text

   scene    setup endpoints   hold endpoints
   func     32,729            32,690
   shift    48,732            48,472

8 Checks seen failing
=====================

Each new check was run once on a bad input and failed, as the following
list gives. The runs on release 1.5's layout were made in build folders of
their own.

- ``make check-trunk-rule`` on release 1.5's final DEF: 0.0 of 5,532.4 um
  under the rule, 222 nets of 5 um or more under 90%.
- The endpoint check (FLW-70) on release 1.5's database with the old order of
  scenes and SDCs in openroad: both func scenes without an endpoint. In the
  router the old order constrained every mode, and the check stopped there
  with the func SDC left out.
- ``make test-liberty`` with the old reader: 10 of the 48 Liberty files of the
  flow failed, the nine buffer and inverter files among them.
- ``make si-judge SI_CUT_WINDOW=_000001_:20``: "ntd func SS: _000001_
  switches over 236.2 to 515.2 ps of clk_core, outside its filed window".
- ``make si-judge SI_FAST_PAIR=_016391_:net8677:5``, a neighbour made faster
  than its victim while the pair keeps factor 2: "victim _016391_ ... needs
  23.41 ps late ... carries 3.51".
- ``make si-pair-sim SI_PAIR_TEST=1``, the shift model without its ramp term:
  below the simulation in all 16 cases.
- ``make check-glitch SI_GLITCH_STALL=net7884``: "the simulation did not
  converge" (ngspice "Timestep too small").
- ``make check-glitch SI_GLITCH_DROP_IMMUNITY=ICGx1_ASAP7_75t_SL/SE``:
  "ICGx1_ASAP7_75t_SL/SE held low has no noise immunity table at FF".
- Release 1.5's bad inputs: ``SI_READ_LATE=1`` ("late side holds +0.0 fF over
  factor 1, not the +44236.6 fF"), ``SI_SCALE_NET=net5112:20`` (+44,349.1 fF
  instead of +44,236.6 fF, and shift setup at factors 2 and 0 down to
  -965.86 ps), ``SI_MODES=func`` ("scene shift_so is missing") and
  ``SI_GLITCH_SCALE=net7884=3`` (306.0 mV against 243.9 mV, one reset net
  over with no pending row). The first three re-ran only the timing sessions
  and the judgement at 680 ps on the refined check's per-mode outputs, not a
  whole ``make check-si``.

9 The delivered layout
======================

Run 51 (commit c08436b) is the layout of release 1.6. The following table
gives each run's final figures from the flow's reports and the floorplan
check, with the crosstalk bound at factors 2 and 0 alone at 625 ps where it
was timed (``make si-timing`` with release 1.5's sign-off folders for the
reference registers, before the refined check existed, raw timer slack).

.. code-block:: text

   run  data slew  tree      hold margins        cells    L util   setup SS  hold FF  bound setup SS  bound hold SS  bound hold FF
   35   none       repair    none                69,065   65.35%   +8.5      +5.7     -220.4          -39.5          -27.9
   42   200 ps     clusters  none                74,035   66.37%   +9.7      +6.4     -185.3          -50.5          -33.2
   43   200 ps     clusters  none, NDR on clock  74,071   66.39%   +9.5      +6.4     -189.5          -50.4          -33.7
   44   250 ps     clusters  request, SRAMs      71,335   65.88%   +3.3      +6.8     -189.0          +4.2           -19.0
   46   250 ps     clusters  request, scan, WS   71,209   65.90%   +5.1      +6.9     -176.2          +5.9           -10.5
   51   300 ps     clusters  request, scan, WS   71,360   65.89%   +9.6      +6.0     see record "Run 52"

WS stands for the weight SRAM. The hold margins took the request inputs'
hold at the bound from -50.5 to +5.9 ps at SS, and the bound's hold at FF
from -33.2 to -10.5 ps. Setup at the bound changed little with the flow's
changes, since most of it is the clock's (record "Causes of the crosstalk
bound misses and data limits"). The sign-off and the refined analysis of
run 51 are in record "Run 52: sign-off and hand-off of release 1.6".
