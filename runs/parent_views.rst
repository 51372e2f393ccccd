.. ============================================================================
.. parent_views.rst : models of both modes and parent constraints
.. ============================================================================

===============================================
Models of both modes and parent constraints
===============================================

1 Cause
=======

Release 1.3 delivered func models alone, written from the func constraints
with their port exceptions. A false hold path from a port drops its hold arc
from the model, so the models had no hold arc at ``scan_in`` or at the
resets, and a shift model written the same way has none at the request,
return and fill inputs. A parent that links one of them and reads the other
for a second analysis loses those checks without a message. The delivered
SDC counted every budget from ``-reference_pin`` on a register inside the
block, which the parent of a model does not have, so ``make check-models``
read the block's constraints with a stand-in register. Bounds that ignore
clock latency read the capture register's clock arrival as slack, up to
256.0 ps at ``scan_in`` in the func mode, and hold was not compared.

2 Fix
=====

``flow/views.tcl`` writes a model for each mode and corner, each in a session
of its own, with the mode's port exceptions lifted (``unset_path_exceptions``)
and ``scan_en`` free. ``flow/parent_constraints.tcl`` writes the parent
constraints for each grade, mode and corner from the final layout with the
hand-off SPEF, as sign-off reads it, one session per corner. Each budget is
set against the clock at the block's pin with the reference register's
arrival added, and each reset bound is one core period less the latest early
clock arrival among the registers of each clock that the reset reaches. The
func mode disables the scan ports and the shift mode the request, return and
fill ports. ``make check-models`` times the four scenes in one session with
the delivered files and compares setup and hold per port with sign-off's
timing of the same mode and corner. The design plan's section 10.3 gives the
ports that it leaves out.

The first comparison counted output budgets from the reference register's
early arrival, as the release 1.3 notes said sign-off counts them. Every
output then read 25.3 ps less setup slack and 25.4 ps less hold slack at FF
than at sign-off. Sign-off counts every setup budget from the late arrival
and every hold budget from the early one, at inputs and outputs alike, and
with that the outputs agree to 0.3 ps.

The record "Timing models and abstract checked in a parent" put the 1.5 to
3.7 ps of output pessimism of the earlier check down to the parent derating
the models' clock-to-output arcs. A flat session of the layout at SS and
625 ps with the hand-off SPEF contradicts that. The model's clock-to-output
arc of ``ret_data[11]`` reads 497.99 ps without derates against 497.80 ps
flat, and 522.89 ps against 522.69 ps with them, so the arcs hold underated
delays and the parent's derate is due. The checks hold the block's derates
already, and the parent constraints derate no check. The parent check of
the orientations (run record "Parent check timing by orientation") made
that measurement.

3 Results
=========

The results on the layout of run 30 (final DEF as in release 1.3), against
the sign-off runs of run 30 at each grade, are given in the following table
(``make handoff`` at 680 ps and ``make check-models`` at both grades,
differences positive where the model is optimistic). The four models carry
481 timing groups each, and ``make check-views`` found the same groups in all
four.

=======  ======  ==============  ==============  ===========================  ===========================
Mode     Corner  Ports, setup    Ports, hold     Most optimistic, setup       Most optimistic, hold
=======  ======  ==============  ==============  ===========================  ===========================
func     SS      242 (1 flat)    240             ``req_valid`` +0.8 ps        ``ret_data[5]`` +0.1 ps
func     FF      242             240             ``fill_tvalid`` +0.1 ps      ``req_valid`` +0.1 ps
shift    SS      19              17              ``scan_en`` +0.4 ps          ``scan_in[6]`` +0.1 ps
shift    FF      19              17              ``scan_in[7]`` +0.1 ps       ``scan_in[0]`` +0.1 ps
=======  ======  ==============  ==============  ===========================  ===========================

The differences are the same at 625 ps. The resets read 2.2 to 4.7 ps less
setup slack in the parent than at sign-off, because the clock arrival that
their bound takes away includes the clock port's driver. No model needed a
hold margin. A parent session of the four scenes took about one second.
Each grade's check took about seven minutes, most of it in the four flat
sessions that give the slack of ports without a path of their own at
sign-off (one, ``ret_ready`` for setup at SS).

4 Failing inputs
================

Each check was run once on a bad input, with the following results.

=============================================================  ==================================================
Input                                                          Result
=============================================================  ==================================================
``req_valid`` setup arc of the func model at SS lowered 6 ps   FAIL, parent 78.4 ps, sign-off 71.5 ps, optimistic
                                                               by 6.8 ps, allowed 5.0 ps
``req_valid`` hold arc of the func model at FF lowered 2 ps    FAIL, parent 44.5 ps, sign-off 42.4 ps, optimistic
                                                               by 2.1 ps, allowed 1.0 ps
func parent constraints at SS with ``ret_ready`` false         FAIL, setup and hold of ``ret_ready``: no path in
                                                               the parent
release 1.3's func model at FF (``ntd_fast.lib``) as the       FAIL, 48 Liberty mapping warnings (STA-1111, hold
func model at FF                                               groups of the resets and scan inputs not found)
the same model among the view check's models                   FAIL, 469 timing groups against 481
reset bound at the period without its derivation               FAIL, bound from ``rst_core_n`` without its
                                                               derivation
reset bound derived from an arrival of 600 ps at FF            FAIL, arrival outside 0 to 138.9 ps (latest
                                                               insertion of clk_fill and the port driver)
parent constraints of 680 ps checked at 625 ps                 FAIL, clk_core period and derivations not at 625 ps
=============================================================  ==================================================

The models and parent constraints were edited in a scratch folder for these
runs, and the repository's files were not changed.

5 Not checked
=============

The parent of the check has the block's pins as its ports, with the
budgets' drivers and loads. A parent whose own cells drive the pins and
whose own tree feeds the clock pins was timed only as the parent check's
notch buffers give it (run record "Parent timing by orientation"). The
models are written at the 1.47 GHz period and serve both grades, which the
equal differences at 625 ps bear out.
