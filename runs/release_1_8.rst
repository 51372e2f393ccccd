.. ============================================================================
.. release_1_8.rst : fill port reset mend and release 1.8
.. ============================================================================

=============================================================
Runs 57 and 58: the fill port's core-reset mend, release 1.8
=============================================================

1 Cause and fix
===============

A core reset alone could lower ``fill_tready`` between two ``clk_fill``
edges. The fill crossing drove the port as ``tready_q & fill_rst_n &
core_reset_fill_n``, and ``core_reset_fill_n``, the fill side's copy of the
core reset, asserts asynchronously with ``rst_core_n``. A fabric that samples
``fill_tready`` up to its 625 ps output budget before the edge then counted a
beat as sent that the input stage, held in the same reset, never took. A
payload word that followed was decoded as a header, or a lost last beat kept
a packet open so that the next packet was discarded. The block's own
packet tracking counted only the beats that reached its input stage, so it
could not agree with the fabric, and no constraint bounds the path from the
reset pin to the port against a ``clk_fill`` edge.

Commit 720d4a1 drives ``fill_tready`` from ``tready_q`` and the fill reset
only. ``tready_q`` already samples the core reset at each ``clk_fill`` edge,
so the port falls just after the first edge that sees ``rst_core_n`` low. The
input stage is cleared only by the fill reset, so every beat that transfers at
the port, also at that edge, reaches the packet tracking and is discarded with
the rest of its packet, while the held write pointer keeps it out of the FIFO.
The release edges of section 11.3 of the interface specification and the
minimum reset length are unchanged. ``req_ready`` and ``ret_valid`` still
fall at once with a core reset, and section 11.3 states what the texture unit
may see in that cycle.

The testbench gained the run ``reset_window``. Its fabric samples
``fill_tready`` 625 ps before each ``clk_fill`` edge and counts each transfer
from that sample, and ``rst_core_n`` alone falls 100 ps and 550 ps before the
edge that transfers a header and before the edge that transfers a last beat.
Each payload word 0 also reads as a bias header, and every index and bias word
that the packets or a misread header could name is read back through
requests. On the old crossing the run failed as follows (the read-back lines
from a run with the simulator's error limit raised, since the bench stops at
20 errors).

.. code-block:: text

   fill edge 1406: fill_tready 0 at the edge, but 1 at the fabric's sample 625 ps before it, with fill beat 972 waiting
   row 0 tag 0 request 441b79002382721041800054: got 00003ced4d, expected 000855bb33
   row 20 tag 20 request 20273914a0ffecf2e68e80a3: got 14007faa59, expected 140082a168
   run reset_window stopped after 20 errors

Rows 0 to 13 read the payload written as bias words, and row 20 read the old
index word of the packet that was discarded. On the mended crossing every run
of both grades passed (15 of 15 items). The checks of ``reset_core`` and of the
fill crossing's unit testbench that expected ``fill_tready`` low at the
reset's assertion now expect it to keep its level up to the first fill edge
that samples the reset and to be low after it. The four-state check passed
30 of 30 items on the mended RTL.

2 Layout
========

The RTL change reaches synthesis, so the layout was built again from
synthesis with the flow of release 1.7. Run 57 is ``make signoff THREADS=8``
in the working checkout at commit 66268de, which holds the RTL of 720d4a1.
The flow took 10 minutes. The 680 ps grade's sign-off ran with the testbench
of release 1.7, whose ``reset_core`` check failed on the mended RTL (bench,
coverage, mutants and gate-level simulation), and every other check passed.
The 1.6 GHz grade's sign-off ran with the new testbench and gave SIGNOFF PASS.

The following table gives the delivered layout beside release 1.7's, from
sign-off and from the project's checks.

.. code-block:: text

   figure                                 release 1.7 (run 56)   release 1.8 (run 57)
   synthesized cells                      62,266                 61,961
   placed cells (sign-off, spares in)     71,360                 71,043
   cell area (um2)                        12,066.5               11,962.4
   utilization of the L                   65.89%                 65.59%
   setup at SS, 680 / 625 ps              +64.6 / +9.6           +61.3 / +6.3
   hold at SS / FF                        +23.1 / +7.7           +23.9 / +7.9
   shift setup at SS, 680 ps              +159.9                 +373.7
   port-register skew at SS               12.9                   11.8
   clock slew at SS                       50.4                   50.6
   SLVT share                             10.76%                 9.94%
   repair buffers                         1.03%                  1.07%
   hold buffers (flow)                    2,531                  1,924
   power, 680 / 625 ps (TT)               79.4 / 86.1 mW         78.7 / 85.4 mW
   IR drop VDD / VSS, 680 ps              0.99% / 1.07%          0.99% / 1.06%
   global route edges over, repaired      9, 4                   15, 11
   router violations                      0                      0

Global routing of the new layout ends with 15 gcell edges over the capacity
that the router's layer adjustment leaves, and 11 after repair on global
routes. ``scripts/route_edges.tcl`` and ``scripts/edge_wires.py``, run as
in record "Run 52: overflowed gcell edges of release 1.6's layout", give each
of the 11 as one track over the adjusted capacity on one layer (M6 on nine,
M2 and M4 on one each), with no track left free on that layer and none over
the tracks that blockages leave. All lie between y 53.6 and 57.6 um,
the cut line through the landing-word band that held three of release 1.6's
four, and detailed routing ended with no violation.

3 Release runs
==============

Run 58 was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a clean
checkout of commit 894a762, which holds the renewed ``runs/signoff.csv``,
with an empty build folder. Its flow rebuilt run 57's layout byte for byte
(final DEF SHA-256 fd509c89c6c3c325..., GDS e1b9f00bad66690a...), and the
680 ps grade's sign-off gave SIGNOFF PASS with the release bars. By then run
57's ``make check-glitch`` had failed on three pending rows of release 1.7
that no longer held on the new layout:

.. code-block:: text

   FAIL si_glitch: crosstalk-glitch-clock is listed, but no clock net is over the limit
   FAIL si_glitch: crosstalk-glitch-gated is listed, but no gated net is over the limit
   FAIL si_glitch: 42 scan_en nets over the limit, 40 listed as crosstalk-glitch-scan_en

Run 58 would have failed the same way, so it was stopped. Commit 40ce3ea
removed the clock and gated rows, gave the scan-enable row its 42 nets and
renewed the figures of the other crosstalk and noise rows. The glitch and
data-noise judges then passed on run 57's results. Run 59 is ``make signoff
SIGNOFF_ARGS=--release THREADS=8`` from a clean checkout of commit 40ce3ea
with an empty build folder, started at 03:25. Its flow rebuilt run 57's
layout byte for byte, both grades' sign-off passed with the release bars by
04:33, and ``make checks`` followed. Every check up to the glitch check
passed, ``make check-si`` among them at 05:30 with its report equal to run
57's. ``make check-glitch`` was still simulating when this record was
written at 06:15, with 4,524 of run 57's 4,996 simulation files written, so
run 59's glitch, data-noise and held-noise checks and the end of the target
are not recorded here. On run 57's results of the same layout, the glitch
and data-noise judges passed with the pending list of commit 40ce3ea, and
the held-noise check passed within 0.54%. ``make -j2 handoff`` and ``make
check-parent`` ran on run 59's build beside the glitch check, from 05:31 to
05:42 and to 05:47, and both passed. Run 59 gave the following lines.

.. code-block:: text

   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ntd_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  utilization            65.59 % of the L (cells, taps and macros, fillers left out), 0.35 % of it spare cells
   PASS vt/slvt: 9.94% SLVT (6953 cells), 11.42% LVT, 78.64% RVT, limit 32%
   PASS repair/area: 1177 repair buffers of 127.3 um2, 1.07% of 11843.4 um2 standard cell area, limit 5%
   PASS clock_slew/func/slow/clk_core: limit 60 ps, 17829 clock-tree pins, worst 50.6 ps
   PASS power window: every configuration holds the run's sustained window
   check-si: PASS with listed items

4 Crosstalk
===========

Factor 1 on the check's own extraction repeated sign-off within 0.5 ps in
every mode, corner and grade, and the capacitance read-back held on every
side of every scene. The following table gives the worst slack in ps with
the setup credit adjusted, at factor 1, with factors 2 and 0 alone, at the
bound with the faster neighbours' shifts, and refined by switching windows.

.. code-block:: text

   grade  mode   corner  check   factor 1  factors 2/0    bound      refined
   680    func   SS      setup   +61.34    -108.80     -6191.35   -4292.03
   680    func   SS      hold    +23.90      +2.00     -2870.53   -2051.20
   680    func   FF      hold     +7.94     -15.29     -3061.42   -3013.44
   680    shift  SS      setup  +373.66    +334.18    -27320.93  -27196.79
   680    shift  SS      hold    +23.90      +2.00    -28083.97  -27894.22
   680    shift  FF      hold     +7.94     -15.29    -28350.35  -28250.40
   625    func   SS      setup    +6.33    -163.80     -4134.00   -4002.95
   625    func   SS      hold    +23.90      +2.00     -2713.78   -1896.18
   625    func   FF      hold     +7.94     -15.29     -2533.13   -2299.51
   625    shift  SS      setup  +318.66    +279.18    -27320.93  -27196.79

Every victim of every scene has a finite shift or is a noise failure: 3,510
at SS and 3,491 at FF in the func mode at 680 ps, 4,117 and 4,009 in the
shift mode, and 3,510 and 3,419 in the func mode at 625 ps (release 1.7:
3,825 to 4,319). The held noise of 75,768 nets was solved, 4,758 of them at
half the supply or more and 846 driven by SRAM outputs held by their Liberty
estimates, and it agreed with ngspice within 0.54% on 20 nets. The worst
endpoints at the bound are the codebook landing words behind the bank
arbiter's held-bank registers in the func mode and the clock gates' SE pins
behind ``scan_en`` in the shift mode, as in release 1.7. The port shifts
for the parent constraints exceed their grade's core period on 314 of
2,320 rows, the largest 28,428 ps at ``scan_en`` in the shift mode
(release 1.7's record gives 443 rows, the largest 21,357 ps, and does not
state how it counted them, so the two counts may differ in method).

5 Noise
=======

The following table gives the nets over the limit by class on the refined
figure (``make check-glitch`` and ``make check-noise-data``), beside release
1.7's on release 1.6's layout.

.. code-block:: text

   class        nets      lumped   release 1.7 refined   release 1.8 refined
   clock        1,772     135      1                     0
   gated        1,614     109      1                     0
   reset        15        2        0                     0
   scan_en      713       58       40                    42
   mode change  3,401     0        0                     0
   data         73,274    -        4,876 at half the     4,702 at half the supply,
                                   supply, 9,809 not     9,686 not judged
                                   judged

Each neighbour was simulated as its own extracted network driven at its
driver (41,224 aggressor networks, the steepest node 1.027 of its driver's
ramp), and the noise that receivers pass on raises 2,479 nets by at most
18.1 mV. The worst scan-enable net is net8371, 488.5 mV at FF against
239.2 mV at an ICGx1 SE pin held low in func, behind an RVT BUFx3 of the
``scan_en`` tree (release 1.7: net9106 at 442.0 mV). The worst data net is
_052471_, 1.05 of the supply behind an INVx2.

6 Open
======

The following stay open, each listed in ``signoff/pending`` where it is a
bar of this release.

- Timing at the refined crosstalk bound at both grades (twelve rows): every
  noise failure keeps one period, so no path through one has a figure.
- The noise failures themselves: 4,702 data nets at half the supply or more
  (``crosstalk-glitch-data``), and 9,686 data nets between the lowest
  characterized immunity and half the supply that are not judged
  (``crosstalk-glitch-data-unjudged``).
- The glitch check's 42 scan-enable nets over their immunity.
- ``req_ready`` and ``ret_valid`` still fall at once with a core reset. The
  interface specification states what the texture unit may see in that
  cycle, and no test drives a texture unit that samples them ahead of the
  edge.
- A metastable ready register at the fill port is given the rest of the fill
  cycle, less the port's 625 ps budget, to settle. No MTBF was computed: the
  Liberty files give no resolution time constant, and none was characterized.

7 Not checked
=============

The fill crossing's unit testbench has no make target and ran by hand under
Verilator for seeds 1 to 8. ``make power-report`` and ``make parent-drop``
were not run on the new layout, so the power by kind of cell and the drop
through the parent's grid are those of earlier layouts.
