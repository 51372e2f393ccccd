.. ============================================================================
.. mutant_proof.rst : equivalence proofs of ReLU and operand mutants
.. ============================================================================

======================================
Mutant proof of the hidden ReLU select
======================================

1 Survivor
==========

The sign-off command's mutant draw on the layout of commit 3445458 left a
survivor in the activation of lane 4, in the select of line 26 of
``rtl/ntd_activate.sv``.

.. code-block:: text

   survivor 8 (all): rtl/ntd_activate.sv:26: '!output_row' stuck at 0 in
   '!output_row && total[24]', in the logic of g_lane[4].u_lane.u_activate.value

With the select stuck at 0, a negative total on a hidden row is no longer
forced to 0 before the shift. A proof over the whole design had not finished,
so the survivor rested on reasoning alone.

2 Proof
=======

``make mutant-proof MUTANT=NAME`` (the survivor, ``select_low``, by default) copies ``rtl/ntd_activate.sv`` twice into
``build/ntd/checks/mutant_proof/NAME/``, renames both modules and changes line
26 of the second copy by one substitution, and stops unless exactly one line
changed. A miter drives both copies from the same free inputs (clock, scan
enable, round enable, total, shift and both row flags) and asserts that the two
8-bit results are equal. The prover is SBY 0.68 with Yosys 0.69, in prove mode
with ``multiclock on`` and the engine ``abc pdr``, so a pass is unbounded. The
RTL and the sign-off draw are unchanged.

The clock-gate cell has no model that the prover reads, so the job gives it
one, a latch that is open while the clock is low followed by an AND. The copies
start from independent register states, and the results are compared from the
first edge at which the gate is open. Every register of the module loads on
that edge. Before it, the design holds one power-up state in both, and the
logic after the registers is the same in both copies, because the mutated line
lies ahead of the registers.

3 Results
=========

The following table gives the three mutants that were run with the job of
commit e606254. Each run took under one second.

=============  ======================================  ===========================
Mutant         Line 26 select                          Result
=============  ======================================  ===========================
select_low     ``(1'b0 && total[24])``                 PASS, equal to the RTL
select_high    ``(1'b1 && total[24])``                 PASS, equal to the RTL
sign_flip      ``(!output_row && !total[24])``         FAIL, counterexample
=============  ======================================  ===========================

The survivor (select_low) is equal to the RTL. The same select stuck at 1 is
equal too, so the ReLU select is redundant in both directions. An arithmetic
right shift keeps the sign of a negative total, so ``negative_q`` is set and the
result is 0 whether or not the value was cleared first. The sign flip is
refuted at the first clocked step.

.. code-block:: text

   FAIL mutant_proof/sign_flip: proof ended FAIL (exit 2), see build/ntd/checks/mutant_proof/sign_flip/sby.log
   summary: counterexample trace: proof/engine_0/trace.vcd
   summary:   failed assertion activate_miter._witness_.check_assert_miter_sv_23_9 at miter.sv:23.17-23.58 step 1

The trace holds a hidden row (``output_row`` 0) with a total of 16,758,782 and
a shift of 4 at step 0, with the gate open through ``scan_en``. At step 1 the
RTL saturates the positive total to 127, while the flipped select has cleared
it and the mutant gives 0.

4 Limits
========

The proof covers the activation module alone, with every input free, so it
holds in each lane whatever the lane drives. The clock-gate cell is the job's
own model, not the kit's. The sign-off command still lists the mutant as a
survivor, since its draw is not changed.

5 Operand enable of the lane
============================

Release 1.3 narrowed the lane's operand enable, so that the three later
output rows of a slot keep the operands that the first one loaded. A mutant
that puts the old enable back reloads the same values and changes no output,
which the testbench cannot catch. ``make mutant-proof MUTANT=operand_reload``
proves it equal to the RTL, and ``operand_skip_start`` narrows the enable too
far, so that a slot start keeps the operands too.

The job copies ``rtl/ntd_lane.sv`` twice as before and reads the lane with its
submodules through ``read_slang``, because the generate arrays of the dot
product are not sized by the native reader. Both copies start from zeros with
``scan_en`` at 0, and the miter drives them from the same free inputs. It
asserts that every output is equal, and, to make the induction hold, that
each of the 80 register variables is equal in both copies and that the
operands equal the held activations after an output row. The prover is SBY
with the engine ``smtbmc yices`` in prove mode, depth 4, which covers two
clock cycles, so every gate's latch has been open once. No sum in the lane is
wider than 25 bits.

The following table gives both mutants as run with the job of release 1.3.

==================  ==============================================  ==================================
Mutant              Operand enable                                  Result
==================  ==============================================  ==================================
operand_reload      ``take | (bcast_valid & bcast_output)``         PASS, equal to the RTL, about 4 min
operand_skip_start  ``operands_current`` without ``~bcast_start``   FAIL, the induction step fails
==================  ==============================================  ==================================

For ``operand_skip_start`` the induction step fails on ``digits_q[8]``, which
SBY reports as UNKNOWN and the job counts as a failure. An induction failure
gives no reachable trace, so the workload run of the testbench with the same
enable shows that the outputs change: it fails at cycle 4310.

The proof starts from zeros rather than from every state, and assumes
``scan_en`` low. An unbounded search on the two lanes had not ended after 23
minutes and was stopped.
