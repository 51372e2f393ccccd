.. ============================================================================
.. mutant_proof.rst : proofs of ReLU, operand and bank enable mutants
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

6 Reset term of the codebook bank enable
========================================

The other survivor of the sign-off draw holds the reset term of the codebook
bank enable at 1, in line 76 of ``rtl/ntd_cb_fetch.sv``.

.. code-block:: text

   assign bank_en[b]    = rst_n & (bank_write[b] | cb_read_en[b]);   RTL
   assign bank_en[b]    = 1'b1 & (bank_write[b] | cb_read_en[b]);    mutant

A bank of the mutant takes an edge in reset whenever a write or a read is
presented to it. The core reset asserts at once, while the configuration
registers clear at the next edge. A codebook payload beat applied at the edge
before the assertion therefore leaves ``cfg_cb_write`` high at the first edge
in reset. The RTL gives the bank no edge and loses the write, and the mutant
writes the word. No reset changes the memories, so a later read of that entry
returns a different word. No other edge in reset carries a write, because the
write register is low from the first edge in reset on.

A read in reset changes only the bank output. After the release a corner lands
the bank output only while its ``direct`` bit is set, and the arbiter's round
that sets the bit also reads that corner's bank. The capture set loads under the
same bit. A word read in reset is therefore replaced before any corner uses it.

6.1 Case at the ports
---------------------

``make bank-reset-case`` runs one directed case twice in the simulator, on the
RTL and on a copy of ``rtl/ntd_cb_fetch.sv`` with the substitution above. Both
resets are held for 12 core cycles (8.16 ns, above the minimum of 5.44 ns). One
network is then loaded in which hidden neuron *n* passes feature *n* and output
*m* passes hidden value *m*, with zero biases and shifts. Every index word at address 0 is 0, and codebook entry 0 of
bank 0 holds the old word. A request at coordinates 0 puts weight 254 on that
entry. A second codebook packet then writes a new word to the same entry, and
the core reset falls a quarter of a core cycle after the edge at which the
payload beat is applied. It is held for 12 core cycles, and the same request is
sent after the release. The following table gives the case as run with commit
b645486, the same in both designs up to the second result.

==========  ===========  ===================================================================
Time (ns)   Core edge    Event
==========  ===========  ===================================================================
121.38      178          request with tag 11 accepted
156.06      229          result 11 40302010, from the old word (features 10 20 30 40 hex)
158.12                   new codebook payload beat taken at the fill port
163.71      after 241    core reset asserted, write pending to bank 0, address 0
171.36      252          core reset released
175.10      257          request with tag 22 accepted
209.78      308          RTL result 22 40302010, the old word
209.78      308          mutant result 22 776f5f4f, the new word (features 50 60 70 78 hex)
==========  ===========  ===================================================================

The mutant thus changes a result at the return port. Both results meet the
interface specification, whose section 11.2 leaves each word that an
interrupted packet targets with either its old or its new value. The testbench
accepts either word after such a reset, so no run of it can catch the mutant.
The check passes only when the RTL returns the old word and the mutant the new
one. With ``BANK_TERM=rst_n``, which compiles the RTL in place of the mutant, it
failed with ``FAIL bank_reset_case/mutant: outcome OLD, not NEW``. Verilator
gave the same two results from the same file lists. Each run of the check
took under one second.

6.2 Proof apart from that write
-------------------------------

``make mutant-proof MUTANT=bank_enable_reset`` proves that the mutant changes
nothing else. The miter holds one bank arbiter and two copies of the codebook
fetch, each with its eight SRAM wrappers and clock gates from the RTL. The
arbiter drives both copies, as in the block, and its inputs, the stall and the
configuration writes are free. The smallest group is the fetch with its
arbiter. On the fetch alone, with the arbiter's outputs free, a bounded run of
12 steps found a read in reset landed at step 5, because free outputs can set
``direct`` for a corner whose bank was not read. That run used a copy of the
miter changed by hand, and is not part of the job.

The macros are given a model of their own. It keeps the ports and edges of the
simulation model, which loads the read word at every edge of its gated clock,
since the chip enable is tied high. The word read at an edge is a free input,
common to both copies, in place of the stored word. A free word covers every
stored word, and both copies read the same address at the same edge, so the
model is sound while both memories hold the same words. The miter asserts
that, with both copies starting alike: both write each bank at the same edges,
with the same address and word. It also asserts that every output is equal,
and, for the induction, that every register of the fetch is equal in both
copies and that a bank output read by a corner with ``direct`` set is equal.
The prover is SBY with ``smtbmc yices`` in prove mode, depth 4, so the pass is
unbounded. The fetch has no sum.

The proof takes the following assumptions.

===============================================  ==============================================
Assumption                                       Reason
===============================================  ==============================================
``scan_en`` is 0                                 the RTL has no scan path, and in the shift
                                                 mode the chains replace every register's
                                                 function
no codebook write at an edge with ``rst_n`` low  the case of section 6.1, allowed by the
                                                 specification
both copies start from zeros                     as for the operand proof
===============================================  ==============================================

With ``scan_en`` free, a first run failed because the open gates of the shift
mode let the capture set load a bank output that the mutant had read in reset.
In the netlist those edges shift the chains instead.

6.3 Results
-----------

The following table gives the three fetch entries as run with the job of commit
5987d1c, one after another. The times are wall-clock times of ``make
mutant-proof``.

=======================  ===============================  ====================================  ======
Entry                    Change                           Result                                Time
=======================  ===============================  ====================================  ======
bank_enable_reset        reset term at 1, assumptions     PASS, k-induction, equal to the RTL   35 s
                         of section 6.2
bank_enable_reset_write  reset term at 1, codebook        FAIL, write edges differ at step 1    1.4 s
                         write in reset allowed
bank_enable_stall        ``| stall`` added to the         FAIL, landed bank output differs at   14 s
                         enable, same assumptions         step 3
=======================  ===============================  ====================================  ======

Both failures are base-case counterexamples from the zero start, so their
traces are reachable.

.. code-block:: text

   FAIL mutant_proof/bank_enable_reset_write: proof ended FAIL (exit 2), see build/ntd/checks/mutant_proof/bank_enable_reset_write/sby.log
   summary:   failed assertion fetch_miter._witness_.check_1812 at miter.sv:83.5-83.45 step 1
   FAIL mutant_proof/bank_enable_stall: proof ended FAIL (exit 2), see build/ntd/checks/mutant_proof/bank_enable_stall/sby.log
   summary:   failed assertion fetch_miter._witness_.check_1920 at miter.sv:102.9-103.81 step 3

In the first trace a write to bank 7 is pending with ``rst_n`` low. The
mutant's bank 7 takes the edge and writes, and the RTL's bank takes none. This
is section 6.1 at the fetch. In the second trace a request enters E3 with
every corner direct, and the next cycle is held by the stall with a write to
bank 5. The mutant's eight banks all take an edge and read new rows, so the
words of the waiting request change before it lands. Such a mutant would
return wrong texels whenever ``ret_ready`` falls. A first version of the miter,
without the address and word checks, had not ended with ``abc pdr`` after 12
minutes and was stopped. The activation and
operand entries gave their earlier results with the changed job
(``select_low`` PASS, ``sign_flip`` FAIL, ``operand_reload`` PASS in 161 s).

6.4 Limits
----------

The mutant is not equal to the RTL. It changes a result only through a
codebook write that a core reset cuts, and the specification allows both
outcomes there. The proof of the rest holds ``scan_en`` at 0, starts from
zeros, and uses the job's own models of the clock gate and the macro. The
sign-off draw is unchanged and still lists the mutant as a survivor.
