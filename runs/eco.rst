.. ============================================================================
.. eco.rst : ECO stage on the routed layout
.. ============================================================================

==============================
ECO stage on the routed layout
==============================

1 Stage
=======

Repair on extracted wires used to sit at the end of the route stage, with the
functional SDC alone and ``scan_en`` left free. Commit ceb5c94 moved it into
a stage of its own (``make eco``), which reads ``route.odb`` and writes
``eco.odb`` and ``eco.def`` for the final stage. The stage extracts the routed
layout and times both sign-off modes, each at SS and FF, in one session of
four scenes, with ``constraints/ntd_func.sdc`` and ``constraints/ntd_shift.sdc``
read as they are. Where setup, slew, capacitance, fanout or hold at the routed
margin (2 ps) fails in any scene, it removes the fillers, repairs, legalizes
with every unchanged cell locked, routes the change incrementally, puts the
fillers back and extracts again. ``build/ntd/reports/eco.rpt`` holds the
figures before and after, the cells changed, and router and antenna
violations, and the flow report check reads it.

2 This layout
=============

On the layout of commit ddcb9ae (flow at 4 threads) the stage found nothing
to mend, and its report says so.

.. code-block:: text

   setup WNS SS func ps                   10.1         10.1
   hold WNS SS func ps                    19.3         19.3
   hold WNS FF func ps                     4.4          4.4
   setup WNS SS shift ps                 356.8        356.8
   hold WNS SS shift ps                   30.1         30.1
   hold WNS FF shift ps                    4.4          4.4
   slew violators                            0            0
   repairs run                    none, setup, limits and hold at 2 ps were met as routed

Sign-off's own extraction on the final layout read setup +15.0 ps at SS and
hold +3.6 ps at FF in both modes (``--only slack``, 39 of 39 items). The
layout of commit ceb5c94, with the older hold margins, also had nothing to
mend (setup +10.6 ps, hold +31.1 ps at SS and +11.8 ps at FF in both modes).

3 Repair path
=============

Because the stage repaired nothing here, its repair path was run in scratch
sessions on the routed layout of commit ceb5c94. The following table gives
what they did.

===================================  ===========  ===========  ============  ==========
Scratch run                          Ends found   Buffers      Hold at FF    Router
===================================  ===========  ===========  ============  ==========
routed margin raised to 15 ps        42           1,755        +11.8 to      0
                                                               +15.3 ps      violations
shift SDC copy timing ``scan_in``    7            156          -26.8 to      not routed
with a hold check                                              +2.4 ps
===================================  ===========  ===========  ============  ==========

The first ran the whole stage in 38 s at 4 threads. Legalization moved no
cell, the incremental route ended with no violation,
and 131 cells were resized. The second ran only the hold repair in the
four-scene session. Its misses were seen in the shift mode alone, at the
chains' first flip-flops (-52.8 ps at SS, -26.8 ps at FF), and one call
repaired them while the functional scenes kept +9.6 ps of hold at FF. So the
stage will repair what the shift SDC exposes once it times the scan ports.

The flow report check was run on a copy of ``eco.rpt`` with the section
``Routing`` removed, hold at FF in shift set to -0.7 ps and three router
violations. It failed on all three and exited 1.

4 Not checked
=============

The retry after ``DRT-1231`` (a pin without access) never ran, because no
route stopped on it. The stage was not run on the scan-port timing of the
shift SDC, which is not yet on this branch. Any repair in the stage pads
ends that meet the margin narrowly, so a repair here, even of a few ends,
adds some hundreds of buffers (Hold margins of the stages, section 3).
