.. ============================================================================
.. route_hold.rst : first whole sign-off of the routed layout
.. ============================================================================

=======================================================
Runs 3 and 4: first whole sign-off of the routed layout
=======================================================

1 Run 3
=======

Commit 4264ad9 added the clock trees, routing, final views and GDS to the flow.
A timing-only sign-off run on its routed layout (extracted parasitics, both
modes, SS and FF) gave +10.3 ps of setup and +0.9 ps of hold, and the flow's
own reports gave no router or antenna violation. The whole sign-off run that
followed failed three checks.

=================  ====================================================
Check              Finding
=================  ====================================================
slack              hold missed by 0.9 ps at FF, on a path into an SRAM's
                   write data
structure          31 request bits that no logic reads
crossings          1,055 crossings from the fill FIFO that no entry named
=================  ====================================================

Hold into the SRAMs was repaired at global route, and these short paths lost
up to 11 ps of hold from global-route estimates to extracted wires. The unread
request bits are the coordinate bits above the window and the reserved bits 95
to 75 (interface specification, sections 3.1 and 5.1). The crossings are the
FIFO's words, which the core domain reads only after the synchronized write
pointer shows them written. The path reports of this run were not kept.

2 Fix
=====

Commit c1b8924 extracts the routed layout inside the route stage, judges hold
again at SS and FF, and where it misses a 2 ps margin repairs it and routes the
change incrementally. The sign-off configuration lists the unread bits under
``[[allow]]`` and the FIFO words as a qualified crossing, each with its reason.

3 Run 4
=======

The whole run on commit c1b8924's layout with ``--record`` passed 28 checks and
failed only the record check, on a pending row for the record file that did
not exist yet. Commit 67fc44c committed ``runs/signoff.csv`` and emptied the
pending list, and run 5 gave SIGNOFF PASS (sign-off run record).

The following table compares runs 3 and 4.

==========================  ============  ============
Figure                      Run 3         Run 4
==========================  ============  ============
setup WNS at SS             +10.3 ps      +10.4 ps
hold WNS at FF              -0.9 ps       +5.1 ps
hold WNS at SS              not kept      +21.7 ps
unread inputs not listed    31            0
crossings not listed        1,055         0
checks failed               3             1 (record)
==========================  ============  ============
