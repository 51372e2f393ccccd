.. ============================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ============================================================================

==============================
Ormskirk-NTD design review
==============================

1 Findings
==========

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and who worked concrete cases through it.
Findings DR-1 to DR-11 come from that review. Findings DR-12 to DR-14 are cases
found by a second reading of the plan. Every fix is part of the plan and the
interface specification. The runs named below are those of the testbench, and
the floorplan check and placed timing are those of the flow.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 38 32 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - ``ret_ready`` is low in cycle *k*. An SRAM samples request A's address at
       the edge that sets the stall register, and the next edge is held, so the
       register beside the SRAM never captures A's word and A returns B's word.
     - Every SRAM's clock passes through a clock gate with the enable of its
       stage, so a held SRAM gets no edge and keeps its output.
     - ``backpressure``
   * - DR-2
     - high
     - Indices 4 and 8 of one grid both fall in codebook bank 0. The first word
       is valid only while the next stage is held, and the second address must
       be given in that same cycle, so one corner is lost.
     - The arbiter issues one round per cycle. The arbiter, the codebook SRAMs
       and the corner capture registers run during the rounds, and each extra
       distinct index costs one stall cycle.
     - ``conflicts``
   * - DR-3
     - high
     - A one-cycle index write takes the bank's only port in the cycle in which
       a held read must be repeated, so the request sees another word.
     - An index write takes a free slot of the request stage. ``req_ready`` is
       low for that one cycle, and no stall is needed.
     - ``index_writes``
   * - DR-4
     - high
     - The kit's SRAM model ORs a write into the old word, so 0x00030001
       rewritten with 0x00040002 reads back 0x00070003 and every refill fails
       in simulation.
     - Each macro is simulated with the project's own model, which overwrites
       the word and is named as the macro's model for sign-off.
     - ``config``, ``index_writes``
   * - DR-5
     - high
     - A group's output rows run only in the next group's slot. A lone request,
       or a burst followed by a codebook packet that waits for the drain, never
       finishes, and the block deadlocks.
     - When a slot ends with output rows pending and no group ready, the
       sequencer runs an output-only slot of four rows.
     - ``reset_core`` (lone request), ``config`` (burst and codebook packet)
   * - DR-6
     - high
     - A conflict stall with ``ret_ready`` high holds the return register with
       ``ret_valid`` high, so one tag transfers twice. A beat presented after a
       cycle with ``ret_ready`` low overflows the one-beat skid.
     - ``ret_valid`` is the return valid register ANDed with NOT the stall
       register beside the pin.
     - port assertions in every run, ``backpressure``
   * - DR-7
     - high
     - A request that transfers at a held edge is lost. A ``req_ready`` that
       depends on the request's network needs an input-to-output path of
       680 - 270 - 270 - 20 = 120 ps, which cannot close.
     - ``req_ready`` comes from a register, is high only when a request of any
       network can be placed, and is low whenever the stall register is set.
     - ``backpressure``, ``conflicts``
   * - DR-8
     - high
     - The 84 um weight SRAM, placed R0 or MY between a 42 um index row and a
       42 um codebook row at the elbow, needs 168 um of a 151 um height and
       touches no core edge.
     - The weight SRAM stands in the northeast corner of the west arm, flush
       with the north edge and the notch, pins facing west. The bias SRAM joins
       the codebook row.
     - floorplan check, placed timing
   * - DR-9
     - medium
     - A bias of 8,200,000 with every feature and weight at -128 gives
       8,462,144, which wraps to -8,315,072 in 24 bits, so ReLU gives 0 where
       the exact value saturates to 127.
     - The bias and the sixteen products are summed exactly in 25 bits, and
       ReLU, the shift and saturation act on the exact sum. The model does the
       same.
     - ``mixed``, model self-test
   * - DR-10
     - medium
     - A fill reset alone clears the crossing but not the core-domain decoder,
       so the next header is taken as data, and acceptance can stay stopped.
     - The synchronized fill reset returns the decoder to idle, drops the
       partial packet and releases the stop. Writes already applied stay.
     - ``reset_fill``
   * - DR-11
     - medium
     - The unit estimates sum to 50,600 cells with four lanes, 37% under the
       expected 80,000, so the sizing rule selects five lanes while the outline
       assumes four.
     - The first synthesis sets ``LANES``, the outline was computed from the
       synthesized area and is fixed since the RTL freeze, and five lanes split
       three to two between the arms.
     - floorplan check
   * - DR-12
     - high
     - Requests Z and A are accepted in consecutive cycles, and A has two
       distinct indices in one bank. A's stall holds Z's landing edge while the
       capture registers load A's first round, so Z's words are lost.
     - Conflict rounds collect in a second set of corner registers while the
       normal set holds the request ahead. Rounds start only at an edge at
       which the index stage is not held.
     - ``conflicts``, ``backpressure``
   * - DR-13
     - high
     - The decoder takes a cycle in which ``req_ready`` is low because of a
       stall as its write gap. The held request then reads the index SRAM at
       the edge the write expected free, and a write at a held edge gets no
       SRAM clock.
     - The index write enters the request stage as a slot of its own, only at
       an unheld edge, and then moves and holds with the pipeline.
     - ``index_writes``, ``backpressure``
   * - DR-14
     - high
     - A core reset alone empties the crossing and idles the decoder while the
       fabric, which is not reset, goes on with the same packet. The next
       payload beat is decoded as a header and can write arbitrary state.
     - The fill side keeps a packet-in-progress flag that a core reset does
       not clear, and discards the rest of the packet up to its
       ``fill_tlast``. ``fill_tready`` falls only just after the
       ``clk_fill`` edge that enters the core reset, and the input stage
       counts every beat that transfers, so the flag follows the fabric's
       own count of transfers.
     - ``reset_core``, ``reset_window``

2 Review of the 1.6 GHz grade
=============================

The plan of the 1.6 GHz grade (plan, section 10.1) was reviewed in the same
way before the layout work on it began. Its findings SG-1 to SG-5 are given
in the following table. The runs named are those of the run table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 38 32 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - high
     - Endpoints with 12 to 55 ps of slack at 680 ps that no record of worst
       paths lists (arbitration, address unit, clock-gate enables) fail at
       625 ps, so closing the listed paths alone leaves the grade open.
     - Every setup miss of the layout at 625 ps is listed by endpoint group
       (``make failing-endpoints``), on release 1.1 and after each run, and
       the work follows that list.
     - failing-endpoint list, runs 19 to 23
   * - SG-2
     - high
     - The lane product and interpolation paths stay at about -1 and -9 ps
       with all their skew removed, and an added pipeline stage would break
       the 51-cycle latency of a lone request that the testbench checks.
     - The lane paths get a budget by stage and close with SLVT registers,
       the SLVT tree and sizing, with the RTL unchanged.
     - record "Closing the 1.6 GHz grade", section 4, and ``bench``
   * - SG-3
     - medium
     - The testbench and the power check take the period from the design
       file, so under the grade they would run at 680 ps.
     - The grade has its own design file with a 625 ps core clock, whose
       other entries a check holds equal to ``design.json``.
     - ``make check-grade``, the period in the grade's power figures
   * - SG-4
     - medium
     - A grade that misses would make the release run fail as a whole, and
       with it the 1.47 GHz sign-off.
     - The release run applies the release bars to the grade only where it
       is to be released, and lists its misses on the pending list otherwise.
     - ``make signoff`` (``GRADE_RELEASE``)
   * - SG-5
     - medium
     - The one-period bounds of the SDC (crossings, resets, scan ports in the
       func mode, functional ports in the shift mode) stay at 680 ps under the
       grade, so paths bounded by one period get 55 ps more than the grade
       allows.
     - Every such bound takes the period variable, and the grade's limits
       bound every ``set_max_delay`` at 625 ps.
     - sign-off ``sdc`` check of ``ntd_1g6``, the bound check of
       ``make check-views``

3 Review of the power plan of release 1.3
=========================================

The plan to lower the standard cells' power of release 1.2 was read against
the budgets and the sign-off power check before the work began. Its findings
PR-1 to PR-4 are given in the following table. The runs named are those of
the run table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 38 32 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PR-1
     - high
     - The power check averaged the whole workload run, 58% of it reset and
       configuration load with idle lanes, so a target could be met by idle
       savings alone (17 gates whose enable is only the stall and the reset
       are open in every cycle).
     - Both configurations judge the sustained window, from the last
       configuration fill beat to the last result, and every change gives
       its gain on the window and on the whole run.
     - ``make check-window``, ``make power-report``, run 25
   * - PR-2
     - medium
     - Most tree power was taken to be the full-rate level above the gates,
       and a gate moved toward the trunk takes its clock lead from its
       enable's slack.
     - The tree above the gates is measured first (2.50 mW of 40.41 on the
       window), and each attempt on it is judged by the power check. No gate
       was moved, so no enable lost slack to a longer lead.
     - runs 26 and 27, design plan section 9.6
   * - PR-3
     - medium
     - Fewer SRAM reads cannot move the target, because ``power.macro_mw``
       is a fixed sum and the reads are already gated per use.
     - No SRAM work.
     - the SRAM rows of ``make power-report``
   * - PR-4
     - medium
     - A narrowed enable gives mutants that restore the old enable and change
       no output, which the locked testbench cannot catch.
     - Each narrowing term gets a proof on its module, run by
       ``make mutant-proof``, and the mutant figures stay at or above
       sign-off's bars.
     - ``make mutant-proof``, sign-off ``mutants``

4 Review of the hand-off plan of release 1.4
============================================

The plan to make the hand-off views usable as delivered was read against the
parent's use of the views, the mode changes and the budgets before the work
began. Its findings HO-1 to HO-3 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 38 32 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - HO-1
     - high
     - Every model is the cell ``ntd``, and a parent that links one model and
       reads the other mode's model for a second analysis gets only the
       timing groups of the linked one. The func model had no ``scan_in``
       hold arc, and a shift model written from the shift constraints had no
       hold arc at the request, return and fill inputs, so one mode would
       lose checks without a message.
     - Both modes' models are written with the mode's port exceptions
       lifted and carry the same 481 timing groups at each corner. The
       parent constraints of each mode disable what the mode does not check.
     - the group comparison of ``make check-views``, the four-scene session
       of ``make check-models``, which fails on a Liberty mapping warning
   * - HO-2
     - high
     - The delivered SDC counts every budget from ``-reference_pin`` on a
       register inside the block, which a parent that reads the model does
       not have, and ``make check-models`` read the source constraints with
       a stand-in register, not a file that the parent receives.
     - Parent constraint files of their own for each grade, mode and corner,
       with each budget against the clock port and the reference arrival as
       a number. The check reads them unchanged.
     - ``make check-models``, the parent-file rules of ``make check-views``
   * - HO-3
     - medium
     - A 5 ps bound on hold would take 62% of the 8 ps hold uncertainty, and
       the block keeps +5.7 ps of hold at FF and +8.3 ps at the ``scan_en``
       SE pins.
     - The hold bound is 1 ps. The models were within it at every port
       without a margin, so none is written into them.
     - ``make check-models``

5 Review of the crosstalk plan of release 1.5
=============================================

The plan to bound crosstalk was read against the timing tool's use of
coupling, the mode changes, the port models and the bars of release 1.4
before the work began. Its findings SI-1 to SI-5 are given in the following
table. Two more faults were found while the analysis was built, and are
listed after it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 38 32 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SI-1
     - high
     - The extractor's default threshold of 0.1 fF turns every smaller
       coupling capacitor into a ground capacitor, so short side runs never
       appear as coupling and a victim made of them keeps factor 1 on both
       sides.
     - The analysis extracts with sign-off's rules and a threshold of zero,
       and repeats sign-off at factor 1 on an extraction of its own with
       sign-off's settings. The default also keeps each dropped capacitor on
       one of its two nets only, 2.36 pF of 84.28 pF, which the zero
       threshold restores.
     - ``make check-si``, its factor-1 columns (record "Crosstalk bound and
       glitch screen", section 2)
   * - SI-2
     - high
     - A bound read with factor 1 where 2 is due gives sign-off's own slack,
       which is positive, so the check would pass and its bad-input test
       could never fail.
     - Every scene's summed net capacitance on each side must differ from
       factor 1's by the listed coupling times the factor less one. This
       caught the timer's reader, which reads a factor of 2 back as 1, so
       the late side now comes from a doubled copy of the extraction.
     - ``make check-si SI_READ_LATE=1`` fails (record, section 8)
   * - SI-3
     - high
     - A clock runs in both modes, so a screen that judges each net only in
       the mode in which it stays still would screen no clock net, while a
       data net that switches inside the high phase can couple a dip into an
       unshielded leaf, which a flip-flop takes as an extra edge.
     - Every clock net is screened in both modes at the level it holds
       between edges, and a gated branch while its gate is off.
     - the glitch screen of ``make check-si`` (record, section 6)
   * - SI-4
     - medium
     - A model keeps one clock-to-output delay per corner, taken from the
       late arrival, and the parent times hold on it with the early derate,
       so a model built from the bound would be optimistic on hold by most
       of the bound's late shift and fail the 1 ps bound.
     - The models stay at factor 1, and the parent constraints carry each
       port's setup and hold shift at the bound, which ``make check-si``
       writes. ``make check-models`` compares the models with those
       constraints against the block's slack at the bound.
     - ``make check-models`` (record, section 7)
   * - SI-5
     - medium
     - The spare cells are RVT x1 and x2 gates, weaker than the SLVT x4 to
       x24 drivers of the clock nets, and using one fails the spare-cell
       check that ``make checks`` runs.
     - The repair at the bound adds and resizes cells and keeps every spare
       locked as it is.
     - ``make si-eco``, its count of changed spares (record, section 5)

The timer's multi-mode sessions leave a mode's scenes without constraints
where its SDC is read after a later ``set_mode``, so the analysis reads each
mode's SDC right after that mode's scenes exist and fails on a scene with no
timed path. The setup credit also needs the paths behind an endpoint's worst
one, since the worst path with the timer's credit is not always the worst
after the credit is taken off, so each endpoint's other paths are searched
while one of them could be worse.

6 Review of the crosstalk plan of release 1.6
=============================================

The plan to refine the crosstalk analysis was read against the timing tool's
use of coupling, the windows' periods and modes, the noise check's bounds and
the bars of release 1.5 before the work began. Its findings XT-1 to XT-5 are
given in the following table, each with the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 38 32 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - XT-1
     - high
     - Windows read from the timing at factors 2 and 0 are no bound where a
       neighbour's edge is faster than its victim's. A slowed stage of 166 to
       233 ps can end well past that window (about 190 ps for net2218's at a
       factor of 3.9), so a neighbour freed on it may still switch with it.
     - The first pass reads the windows from the bound with the faster
       neighbours' shifts on the victims' arcs and every window overlapping,
       repeated until no shift grows. A victim that still grows on the last
       pass takes one period of its clock.
     - ``make check-si``, which fails on a window file with one net's latest
       transition cut below the timer's (``SI_CUT_WINDOW``)
   * - XT-2
     - high
     - Windows that are not folded into the period miss overlaps across the
       clock edge. At 625 ps the worst path's last stages switch until about
       1,100 ps, while a register output launched by the next edge switches
       at about 973 ps and its window, read as 300 to 450 ps, never meets
       theirs.
     - Each window is folded into its clock's period at each grade and mode,
       a window of a period or more overlaps every window, a net of another
       clock or without a window overlaps every window, and hold is timed at
       both grades.
     - ``make check-si``, its windows file and the check of each net's
       filed window against the timer's
   * - XT-3
     - high
     - Nets that pass the lumped screen on charge sharing alone would never
       be simulated, though charge sharing is no bound behind wire
       resistance. In run 35, 1,363 nets passed on it alone, among them the
       reset branch net7884 (1.69 kohm of wire, 11.0 fF), whose wire time
       constant of about 19 ps is as long as its neighbours' edges.
     - A net passes unsimulated only on the holding-drain bound. Every other
       net is simulated on its extracted RC network at SS and FF.
     - ``make check-glitch``, which fails on one net's coupling scaled by 3
       (``SI_GLITCH_SCALE``) and on a simulation that does not converge
       (``SI_GLITCH_STALL``)
   * - XT-4
     - medium
     - An early factor of -1.9 as scaled capacitance makes a net's load
       negative wherever its coupling ratio is above 0.345, which covers
       every slowed net of run 35 and clock nets up to 0.83, so hold at FF
       would rest on extrapolated tables.
     - Capacitance is scaled only within factors 0 to 2, and a faster pair's
       further shift goes onto the victim's wire arcs as a delay, checked
       against circuit simulation of a kit driver, wire and neighbour at SS
       and FF (``make si-pair-sim``).
     - the capacitance read-back of ``make check-si``, and ``make
       si-pair-sim``, which fails with the model's ramp taken out
       (``SI_PAIR_TEST=1``)
   * - XT-5
     - medium
     - The 18 SRAM clock pins have no transistor view and so no noise
       immunity table. A check that fails on a receiver without one would
       fail on every run, while a borrowed standard-cell curve would give the
       macro an unsupported width credit.
     - The SRAM clock pins are judged against the DC limit with no width
       credit, and their figures are marked as estimates.
     - ``make check-glitch``, which fails on a standard-cell receiver without
       an immunity table (``SI_GLITCH_DROP_IMMUNITY``)

7 Review of the signal-integrity plan of release 1.7
====================================================

The plan for a finite crosstalk bound and a noise check of every net was read
against the physics of coupled noise and delay, the modes, corners and grades,
and the budgets of utilization, power and runtime before the work began. Its
findings SN-1 to SN-5 are given in the following table, each with the check
that covers it and its state on the delivered layout.

.. list-table::
   :header-rows: 1
   :widths: 7 8 34 32 19

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SN-1
     - high
     - Noise below a receiver's immunity does not end a victim's shift. At
       SS the midpoint is 315 mV and an RVT inverter passes 282 mV, so a
       victim with a time constant of 70 to 100 ps stays within reach of its
       midpoint for about 2.3 time constants after its own crossing.
     - The shift ends where the victim's edge has carried it further from
       its midpoint than its held noise, solved on its network with every
       neighbour switching (plan, section 10.4.2). A held share of half the
       supply or more is a noise failure.
     - ``make si-pair-sim``: the swept stage for shares 0.4 to 0.7 and 40
       extracted victims, model above every simulation; it fails with the
       ramp taken out (``SI_PAIR_TEST=1``) or a figure cut
       (``SI_PAIR_CUT``)
   * - SN-2
     - high
     - A figure taken net by net is no bound along a chain, and windows read
       from a pass that credits the shifts under test justify themselves.
     - Noise that a receiver passes on is a source on the next net for the
       clock, gated, reset and scan-enable chains (plan, section 10.5.5).
       The noise check takes every neighbour as switching. The refined pass
       is held to the bound's shifts of the same pass.
     - ``make check-glitch``, which fails on a receiver without its transfer
       table (``SI_GLITCH_DROP_TRANSFER``); ``make check-si``, which fails
       where a refined figure or shift is worse than the bound's. Noise
       passed on into data nets is not covered (listed).
   * - SN-3
     - high
     - Timing at the refined bound at 625 ps conflicts with the utilization
       ceiling and the power cap.
     - The table of the unbounded victims and one flow trial at a data slew
       limit of 150 ps and a wire length of 50 um set the figure (record
       "Unbounded crosstalk victims and held noise"). The trial filled
       67.40% of the L and gave more noise failures, so the layout of
       release 1.6 stays.
     - ``make check-si`` and ``make check-noise-data`` on the trial's layout
       and on the delivered one (the timing targets stay listed)
   * - SN-4
     - high
     - The runtime cannot hold if every coupled data net is simulated with
       the circuit simulator (21 minutes for 2,473 nets in run 52).
     - Every net is solved exactly on its linear network from its modes (4
       minutes for 77,153 nets at 6 processes), checked against ngspice on
       20 nets a run.
     - ``make check-held``, which fails with the solved peaks scaled by 0.97
       (``HELD_SCALE``)
   * - SN-5
     - medium
     - ``scan_en`` switching between modes is in neither check, while its
       leaves reach the same flip-flops as the clock leaves.
     - A mode-change scene with ``scan_en`` and the resets switching and the
       clocks held judges the clock, gated and reset nets (plan, section
       10.5.1).
     - ``make check-glitch``: no net over its immunity in that scene on the
       delivered layout
